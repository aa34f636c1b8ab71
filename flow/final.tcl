set kit_corners {slow fast}
source flow/settings.tcl
source flow/lib.tcl
source flow/closing.tcl

read_db $::env(IN_DB)
source $platform/setRC.tcl

set stage [file rootname $::env(OUT_DB)]

# Fill, in the threshold voltage of the cells beside each gap. Decap cells
# are left out, since their metal can come too near the wires of a routed row.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $stage.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage.spef
read_spef $stage.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_corner_slack final
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "final, scan_en low"
unset_case_analysis [get_ports scan_en]
report_clock_tree final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# GDS, merged from the kit's cell layouts by KLayout
set cell_gds [lmap vt {R L SL} {file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/gds.py --def $::env(OUT_DEF) --out $stage.gds \
    --tech $platform/KLayout/asap7.lyt --top $top --empty fakeram* \
    --lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) \
    --gds {*}$cell_gds \
    >@ stdout 2>@ stderr

# picture of the routed design, drawn by OpenROAD from the DEF
set ::env(QT_QPA_PLATFORM) offscreen
set ::env(PICTURE_DEF) $::env(OUT_DEF)
set ::env(PICTURE) [file join $::env(BUILD) final.png]
exec openroad -no_init -no_splash -exit flow/picture.tcl \
    >& [file join $::env(BUILD) final_picture.log]
