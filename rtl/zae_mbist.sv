// Memory BIST, March C-

module zae_mbist
  import zae_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,

  // ring node
  input  logic                   bist_start,
  input  logic                   bist_clear,
  output logic                   bist_busy,
  output logic                   bist_done,
  output logic                   bist_fail,
  output logic [3:0]             bist_fail_mask,
  output logic [7:0]             bist_fail_addr,

  // page banks
  output logic                   march_valid,
  output logic                   march_write,
  output logic [7:0]             march_addr,
  output logic                   march_value,
  input  logic [1:0][DATA_W-1:0] rd_data
);

  // Elements: 0 up w0, 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  // 4 down (r1, w0), 5 up r0. Each operation takes one cycle.
  localparam int HALF_W = DATA_W / 2;

  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        draining;
  logic [1:0]  drain_count;
  logic        pair;
  logic        descending;
  logic        op_done;
  logic        last_address;
  logic        read_op;
  logic [2:0]  check_valid;
  logic [2:0]  check_expect;
  logic [7:0]  check_addr [3];
  logic [3:0]  mismatch;

  assign pair = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign op_done = !pair || second;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;

  // issue the current operation
  assign march_valid = bist_busy && !draining;
  assign read_op = element == 3'd5 || (pair && !second);
  assign march_write = !read_op;
  assign march_addr = address;
  assign march_value = element[0];

  // step through the elements
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_busy <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      draining <= 1'b0;
      drain_count <= 2'd0;
    end else if (!bist_busy) begin
      if (bist_start) begin
        bist_busy <= 1'b1;
        element <= 3'd0;
        address <= 8'd0;
        second <= 1'b0;
        draining <= 1'b0;
      end
    end else if (draining) begin
      drain_count <= drain_count - 2'd1;
      if (drain_count == 2'd0) begin
        bist_busy <= 1'b0;
      end
    end else if (!op_done) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!last_address) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element == 3'd5) begin
        draining <= 1'b1;
        drain_count <= 2'd2;
      end else begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end
    end
  end

  // follow each read to the read register, three cycles later
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      check_valid <= 3'd0;
    end else begin
      check_valid <= {check_valid[1:0], march_valid && read_op};
    end
  end

  always_ff @(posedge clk) begin
    check_expect <= {check_expect[1:0], !element[0]};
    check_addr[0] <= address;
    check_addr[1] <= check_addr[0];
    check_addr[2] <= check_addr[1];
  end

  // compare each SRAM's half word with the background
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (check_expect[2]) begin
        mismatch[m] = !(&rd_data[m / 2][(m % 2) * HALF_W +: HALF_W]);
      end else begin
        mismatch[m] = |rd_data[m / 2][(m % 2) * HALF_W +: HALF_W];
      end
    end
  end

  // keep the results until cleared
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_mask <= 4'd0;
      bist_fail_addr <= 8'd0;
    end else begin
      if (bist_clear) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
        bist_fail_mask <= 4'd0;
        bist_fail_addr <= 8'd0;
      end
      if (bist_start && !bist_busy) begin
        bist_done <= 1'b0;
      end
      if (bist_busy && draining && drain_count == 2'd0) begin
        bist_done <= 1'b1;
      end
      if (check_valid[2] && mismatch != 4'd0) begin
        bist_fail <= 1'b1;
        bist_fail_mask <= (bist_clear ? 4'd0 : bist_fail_mask) | mismatch;
        if (!bist_fail || bist_clear) begin
          bist_fail_addr <= check_addr[2];
        end
      end
    end
  end

endmodule
