# Hand-off views of the routed chip: netlists, abstract, parasitics and constraints

source [file join [file dirname [info script]] stage.tcl]
load_stage final
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Netlists
write_verilog -remove_cells $filler_masters [file join $views_dir $top_module.v]
write_verilog -include_pwr_gnd -remove_cells $filler_masters [file join $views_dir ${top_module}_pg.v]

# Abstract
# Every layer in use is blocked over the whole die, because the package and
# the board only need the outline and the bond pads.
write_abstract_lef -bloat_occupied_layers [file join $views_dir $top_module.lef]

# Parasitics with the kit's nominal rules, scaled to each extraction corner afterwards
extract_parasitics -ext_model_file $extraction_rules
file mkdir [file join $views_dir work]
write_spef [file join $views_dir work extracted.spef]

# Constraints of every mode on the routed design, with propagated clocks
foreach lib $slow_libs {
    read_liberty $lib
}
set ::clock_tree_built 1
foreach mode $::env(VIEW_MODES) {
    read_mode_sdc $mode
    write_sdc -mode $mode [file join $views_dir $mode.sdc]
}
