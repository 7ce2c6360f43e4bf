# Liberty model of the chip at one corner, one session each

source [file join [file dirname [info script]] stage.tcl]
load_stage final
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set rc [dict get $view_corners $corner rc]

foreach lib [set [dict get $view_corners $corner libs]] {
    read_liberty $lib
}
read_spef [file join $views_dir ${top_module}_$rc.spef]

# Driving cells are left out at every corner. The written SDC names the slow
# library in them, and the model would count that buffer into every arc.
set stream [open [file join $views_dir $model_mode.sdc]]
set constraints [split [read $stream] \n]
close $stream
set sdc_file [file join $views_dir work model_$corner.sdc]
file mkdir [file dirname $sdc_file]
set stream [open $sdc_file w]
foreach line $constraints {
    if {![string match set_driving_cell* $line]} {
        puts $stream $line
    }
}
close $stream
read_sdc $sdc_file

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    [file join $views_dir ${top_module}_$corner.lib]
