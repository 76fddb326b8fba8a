# Spare cells of mdf_slice that an ECO has used, each with the change that uses it
instance,change
