# Probe: does a second read_spef -path keep the parasitics of the first?
# Run: sta -no_splash -exit tests/probes/spef_path/run.tcl
# u0/n must show 5.00 fF of wire after both reads if the first read is kept.
set dir [file dirname [info script]]
read_liberty [lindex [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*] 0]
read_verilog $dir/two_instances.v
link_design top
read_spef -path u0 $dir/sub.spef
read_spef -path u1 $dir/sub.spef
foreach net {u0/n u1/n} {
  report_net $net
}
