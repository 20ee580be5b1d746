# LINK
set build $::env(BUILD)
set corner $::env(CORNER)
set handoff $build/tr_top/handoff
set platform $::env(FLOW_HOME)/platforms/asap7
set srams {fakeram_32x46 fakeram_256x128 fakeram_256x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}
read_lef $build/tr_lane/handoff/tr_lane.lef

foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach sram $srams {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $build/tr_lane/handoff/tr_lane_$corner.lib

read_verilog $handoff/tr_top.v
link_design tr_top
read_spef $handoff/tr_top_$corner.spef

# SHIFT MODE
set ::clock_tree_built 1
read_sdc $handoff/tr_top.shift.sdc
set_propagated_clock [all_clocks]
