# simulation models of the standard cells, from their Liberty functions
# Yosys leaves out the clock gate, whose behaviour Liberty gives as a state table, so the bench's own
# model of ICGx1 is compiled beside these.
yosys -import
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach lib [concat [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib.gz] \
      [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_2*.lib]] {
    read_liberty -ignore_miss_func $lib
  }
}
write_verilog -noattr $::env(MODELS)
