// SRAM with its data abstracted as the word address

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // return the address read, and hold while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= {120'd0, addr_in};
    end
  end

endmodule
