// SRAM fault switches of the bench package

// The SRAM model reads these switches from the bench package. Benches that
// leave out the full bench compile this cut-down package in its place.
package zae_tb_pkg;

  bit sram_fault_on = 1'b0;
  int sram_fault_addr = 0;
  int sram_fault_bit = 0;
  bit sram_fault_value = 1'b0;

endpackage
