set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $env(PICTURE_DEF)

# ROUTED LAYOUT
# The supply mesh and its M9 pins would cover the signal wires, so they come off this copy.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    $net destroySWires
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}
save_image -resolution 0.28 $env(PICTURE_ROUTED)
