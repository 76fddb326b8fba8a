# Cells of one corner

# Read the clock gates from the copies that drop the test enable condition
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
    read_liberty $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Read the SRAM view, which is typical only
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
