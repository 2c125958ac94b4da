# Slow-corner views of the kit, the SRAM and the tile

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# The kit's libraries go first, so that times read in ps and loads in fF.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $::env(TILE_LIB)

proc read_physical_views {} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $::env(TILE_LEF)
}

# Layout steps may add buffers and resize, but never scan flops, clock gates or flops of another Vt.
proc layout_settings {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
    # Settings of the layout tool's own are kept with the tools.
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} { source $::env(PNR_SETTINGS) }
    # Estimates follow the kit's extraction rules, so that placement and the repairs before routing
    # see the long wires of the band and the SRAM column as the routed top has them.
    estimate_from_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
}

proc save_stage {name} {
    set build $::env(BUILD_DIR)
    write_db $build/$name.odb
    write_def $build/$name.def
}

set_thread_count $::env(THREADS)
