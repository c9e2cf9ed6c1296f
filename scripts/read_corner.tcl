# ------------------------------------------------------------------------------
# read_corner.tcl  Cell and SRAM Liberty views of one corner
# ------------------------------------------------------------------------------
# Sourced with corner set to SS, TT or FF. One corner a session, so that no
# delay or latency of another corner is mixed in.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*] {
        read_liberty $file
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib
