// Page banks

module zae_page_bank
  import zae_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // front-end writes, captured at the edge that ends the cycle
  input  logic                   wr_valid,
  input  logic [8:0]             wr_addr,
  input  logic [DATA_W-1:0]      wr_data,

  // flush reader reads, one per bank and cycle
  input  logic [1:0]             rd_valid,
  input  logic [1:0][7:0]        rd_addr,
  output logic [1:0][DATA_W-1:0] rd_data,

  // BIST operation, same for all four SRAMs
  input  logic                   bist_busy,
  input  logic                   march_valid,
  input  logic                   march_write,
  input  logic [7:0]             march_addr,
  input  logic                   march_value
);

  localparam int HALF_W = DATA_W / 2;

  logic [1:0]            port_ce;
  logic [1:0]            port_we;
  logic [1:0][7:0]       port_addr;
  logic                  pattern_on;
  logic                  pattern_value;
  logic [1:0]            write_hit;
  logic [1:0]            read_done;
  logic [HALF_W-1:0]     write_low;
  logic [HALF_W-1:0]     write_high;
  logic [3:0]            sram_ce;
  logic [3:0]            sram_we;
  logic [3:0][7:0]       sram_addr;
  logic [3:0][HALF_W-1:0] sram_rdata;

  // load the read and BIST port registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_ce <= 2'b00;
      port_we <= 2'b00;
      pattern_on <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        port_ce[b] <= bist_busy ? march_valid : rd_valid[b];
        port_we[b] <= bist_busy && march_valid && march_write;
      end
      pattern_on <= bist_busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bist_busy ? march_valid : rd_valid[b]) begin
        port_addr[b] <= bist_busy ? march_addr : rd_addr[b];
      end
    end
    pattern_value <= march_value;
  end

  // Take the front-end write straight to the pins. The write register sits in
  // the front end, so only this 2:1 select lies between it and the SRAM setup.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_hit[b] = wr_valid && wr_addr[0] == b[0];
    end
  end

  assign write_low = pattern_on ? {HALF_W{pattern_value}} : wr_data[HALF_W-1:0];
  assign write_high = pattern_on ? {HALF_W{pattern_value}} : wr_data[DATA_W-1:HALF_W];

  // drive the pins of both SRAMs of each bank
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sram_ce[m] = write_hit[m / 2] || port_ce[m / 2];
      sram_we[m] = write_hit[m / 2] || port_we[m / 2];
      sram_addr[m] = write_hit[m / 2] ? wr_addr[8:1] : port_addr[m / 2];
    end
  end

  zae_sram_256x128 u_sram_0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (write_low),
    .rdata (sram_rdata[0])
  );

  zae_sram_256x128 u_sram_1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (write_high),
    .rdata (sram_rdata[1])
  );

  zae_sram_256x128 u_sram_2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (write_low),
    .rdata (sram_rdata[2])
  );

  zae_sram_256x128 u_sram_3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (write_high),
    .rdata (sram_rdata[3])
  );

  // mark the SRAM edges that performed a read
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_done <= 2'b00;
    end else begin
      read_done <= port_ce & ~port_we & ~write_hit;
    end
  end

  // capture the read data at the pins
  for (genvar b = 0; b < 2; b++) begin : g_read
    logic              read_clk;
    logic [DATA_W-1:0] read_word;

    zae_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_done[b]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= {sram_rdata[2 * b + 1], sram_rdata[2 * b]};
    end

    assign rd_data[b] = read_word;
  end

  // A read and a write never meet in one bank, because the reader follows
  // wr_pre_bank. The write would win and the read would be lost.
  read_write_apart: assert property (@(posedge clk) disable iff (!core_rst_n)
    (port_ce & ~port_we & write_hit) == 2'b00);

endmodule
