# Filler cells in every gap of the rows

source [file join [file dirname [info script]] stage.tcl]
load_stage detailed_route

# Plain fillers only, because the kit's decap cells break M1.b
filler_placement $filler_masters
global_connect
check_placement -verbose

set report_dir [file join $results_dir fill]
file mkdir $report_dir
drt::check_drc -output_file [file join $report_dir drc.rpt]

save_stage fill
