// Testbench settings shared with the SRAM model

package zae_tb_pkg;

  // stuck-at fault seen by every SRAM read, off unless a run sets it
  bit sram_fault_on = 1'b0;
  int sram_fault_addr = 0;
  int sram_fault_bit = 0;
  bit sram_fault_value = 1'b0;

endpackage
