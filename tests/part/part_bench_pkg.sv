// Partition testbench shared state

package part_bench_pkg;

  // case folder and the field round now in the banks
  string case_folder;
  int field_round;

endpackage
