// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // write replaces the word; a read returns the word as it was before the edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= faulty(mem[addr_in], addr_in);
    end
  end

  // apply the bench's stuck-at bit, if one is set
  function automatic logic [127:0] faulty(input logic [127:0] word, input logic [7:0] addr);
    logic [127:0] result;
    result = word;
    if (zae_tb_pkg::sram_fault_on && addr == zae_tb_pkg::sram_fault_addr[7:0])
      result[zae_tb_pkg::sram_fault_bit] = zae_tb_pkg::sram_fault_value;
    return result;
  endfunction

endmodule
