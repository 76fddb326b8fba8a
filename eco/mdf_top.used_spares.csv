# Spare cells of mdf_top that an ECO has used, each with the change that uses it
instance,change
