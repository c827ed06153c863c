set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    set lef $platform/lef/$macro.lef
    if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/$macro.lef }
    read_lef $lef
}
read_def $::env(DEF)

# cells and macros, without the supply grid
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/names false} $::env(PNG)
