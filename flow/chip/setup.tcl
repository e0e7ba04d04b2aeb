set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set build $::env(CHIP_BUILD)

set_thread_count $::env(CHIP_THREADS)

# The partition is found by its instance name, and a chip without it stops the stage.
proc core_instance {} {
  set core [[ord::get_db_block] findInst u_core]
  if {$core eq "NULL"} {
    utl::error FLW 6 "no partition instance u_core in the chip"
  }
  return $core
}
