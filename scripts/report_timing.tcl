# ------------------------------------------------------------------------------
# report_timing.tcl  Setup slack of a placed database at SS
# ------------------------------------------------------------------------------
# DB=database MODE=func|shift|mbist openroad -exit scripts/report_timing.tcl

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_*.lib*] {
        read_liberty $file
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::env(FLOW_DIR) [pwd]/flow
source flow/sdc/$::env(MODE).sdc
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
