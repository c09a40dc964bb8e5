// Register ring root

module zae_ring_root
  import zae_pkg::*;
(
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        clk,
  input  logic                        rst_n,

  // ring port
  input  logic                        ring_in_valid,
  input  logic                        ring_in_write,
  input  logic [3:0]                  ring_in_node,
  input  logic [7:0]                  ring_in_addr,
  input  logic [31:0]                 ring_in_wdata,
  output logic                        ring_out_valid,
  output logic                        ring_out_error,
  output logic [31:0]                 ring_out_rdata,

  // partition chain, out to channel 0 and back from channel 7
  output logic                        chain_out_valid,
  output logic                        chain_out_resp,
  output logic                        chain_out_write,
  output logic                        chain_out_error,
  output logic [3:0]                  chain_out_node,
  output logic [7:0]                  chain_out_addr,
  output logic [31:0]                 chain_out_data,
  input  logic                        chain_in_valid,
  input  logic                        chain_in_resp,
  input  logic                        chain_in_error,
  input  logic [31:0]                 chain_in_data,

  // zone map commands and reads
  output logic                        map_valid,
  output logic [1:0]                  map_kind,
  output logic [4:0]                  map_entry,
  output logic [ZONE_W-1:0]           map_data,
  input  logic                        map_done,
  input  logic                        map_refused,
  output logic                        map_read,
  input  logic [ZONE_W-1:0]           map_zone,
  input  logic [WP_W-1:0]             map_capacity,
  input  logic [1:0]                  map_state,

  // other top registers
  input  logic [CHANNELS-1:0][6:0]    credits,
  input  logic                        tlast_error,
  output logic                        tlast_clear,
  output logic [CHANNELS-1:0]         offline,
  output logic [10:0]                 dram_base
);

  localparam logic [31:0] ID_VALUE = 32'h5A45_0000 | 32'(TRACKER_DEPTH);

  localparam logic [2:0] RING_IDLE = 3'd0;
  localparam logic [2:0] RING_START = 3'd1;
  localparam logic [2:0] RING_WAIT = 3'd2;
  localparam logic [2:0] RING_DROP = 3'd3;
  localparam logic [2:0] RING_CHAIN = 3'd4;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_MAP = 2'd1;
  localparam logic [1:0] CORE_READ = 2'd2;
  localparam logic [1:0] CORE_ACK = 2'd3;

  localparam logic [1:0] MAP_ZONE_WRITE = 2'd0;
  localparam logic [1:0] MAP_CAPACITY_WRITE = 2'd1;
  localparam logic [1:0] MAP_OPEN = 2'd2;
  localparam logic [1:0] MAP_FINISH = 2'd3;

  // ring_clk side
  logic              port_take;
  logic              port_valid;
  logic              port_refused;
  logic              port_write;
  logic [3:0]        port_node;
  logic [7:0]        port_addr;
  logic [31:0]       port_wdata;
  logic [2:0]        ring_state;
  logic              request;
  logic              ack_ring;
  logic              alive_ring;
  logic              held_error;
  logic              handshake_idle;

  // clk side
  logic              request_core;
  logic              armed;
  logic              ack;
  logic [1:0]        core_state;
  logic              answer_error;
  logic [31:0]       answer_data;
  logic [4:0]        select;
  logic              start;
  logic              is_map;
  logic              is_read;
  logic              access_error;
  logic [31:0]       read_data;
  logic [31:0]       map_data_read;

  // bring the handshake levels into ring_clk
  zae_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_ring)
  );

  zae_sync u_alive_sync (
    .clk (ring_clk),
    .d   (armed),
    .q   (alive_ring)
  );

  // take a request only while the ring is idle
  assign handshake_idle = !request && !ack_ring;
  assign port_take = ring_in_valid && ring_state == RING_IDLE && !port_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= port_take;
  end

  always_ff @(posedge ring_clk) begin
    if (port_take)
      port_refused <= !handshake_idle;
  end

  // Load the port registers only while the handshake is idle on both sides,
  // because the clk side reads them for as long as it serves a request. After
  // a ring reset the clk side may still serve the cut request, and a request
  // that arrives meanwhile is refused instead.
  always_ff @(posedge ring_clk) begin
    if (port_take && handshake_idle && ring_rst_n) begin
      port_write <= ring_in_write;
      port_node <= ring_in_node;
      port_addr <= ring_in_addr;
      port_wdata <= ring_in_wdata;
    end
  end

  // Serve node 0 by a four-phase handshake with the clk side, pass nodes 1
  // to 8 down the partition chain and refuse the rest. A clk side in reset
  // ends the handshake with an error.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      ring_out_valid <= 1'b0;
      chain_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;
      chain_out_valid <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (port_valid) begin
            if (port_refused || port_node > 4'd8) begin
              ring_out_valid <= 1'b1;
            end else if (port_node == 4'd0) begin
              ring_state <= RING_START;
            end else begin
              chain_out_valid <= 1'b1;
              ring_state <= RING_CHAIN;
            end
          end
        end
        RING_START: begin
          if (alive_ring) begin
            ring_state <= RING_WAIT;
          end else begin
            ring_out_valid <= 1'b1;
            ring_state <= RING_IDLE;
          end
        end
        RING_WAIT: begin
          if (ack_ring || !alive_ring) begin
            ring_state <= RING_DROP;
          end
        end
        RING_DROP: begin
          if (!ack_ring) begin
            ring_out_valid <= 1'b1;
            ring_state <= RING_IDLE;
          end
        end
        default: begin
          if (chain_in_valid && chain_in_resp) begin
            ring_out_valid <= 1'b1;
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Raise the request from RING_START and lower it on the acknowledge, or
  // while the clk side is in reset. A ring reset leaves it alone, because a
  // request that the clk side may already serve must not be withdrawn.
  always_ff @(posedge ring_clk) begin
    if (!alive_ring || ack_ring)
      request <= 1'b0;
    else if (ring_state == RING_START && ring_rst_n)
      request <= 1'b1;
  end

  // Note whether the clk side answered. Its answer stays stable until the
  // next request, so the response takes the data from it directly.
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_WAIT)
      held_error <= !ack_ring;
  end

  always_ff @(posedge ring_clk) begin
    case (ring_state)
      RING_IDLE: begin
        ring_out_error <= 1'b1;
        ring_out_rdata <= '0;
      end
      RING_START: begin
        ring_out_error <= 1'b1;
        ring_out_rdata <= '0;
      end
      RING_DROP: begin
        ring_out_error <= held_error || answer_error;
        ring_out_rdata <= held_error ? 32'd0 : answer_data;
      end
      default: begin
        ring_out_error <= chain_in_error;
        ring_out_rdata <= chain_in_data;
      end
    endcase
  end

  // Drive the request to channel 0 from the held port registers, with the
  // node counted from the first partition.
  assign chain_out_write = port_write;
  assign chain_out_node = port_node - 4'd1;
  assign chain_out_addr = port_addr;
  assign chain_out_data = port_wdata;
  assign chain_out_resp = 1'b0;
  assign chain_out_error = 1'b0;

  // bring the request level into clk
  zae_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // Arm after reset only once the request is seen low, so that a request
  // raised before a clk reset is never served after it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (!request_core)
      armed <= 1'b1;
  end

  // decode the register access
  assign start = (core_state == CORE_IDLE) && armed && request_core && !ack;
  assign is_map = port_write && ((port_addr == 8'h05) || (port_addr == 8'h06)
                  || (port_addr == 8'h07 && (port_wdata == 32'd1 || port_wdata == 32'd2)));
  assign is_read = !port_write && ((port_addr == 8'h05) || (port_addr == 8'h06)
                   || (port_addr == 8'h08));

  always_comb begin
    access_error = 1'b0;
    read_data = '0;
    case (port_addr)
      8'h00: begin
        access_error = port_write;
        read_data = ID_VALUE;
      end
      8'h01: read_data = {31'd0, tlast_error};
      8'h02: read_data = 32'(offline);
      8'h03: read_data = 32'(dram_base);
      8'h04: read_data = 32'(select);
      8'h05: ;
      8'h06: ;
      8'h07: access_error = 1'b1;
      8'h08: access_error = port_write;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: begin
        access_error = port_write;
        read_data = 32'(credits[port_addr[2:0]]);
      end
      default: access_error = 1'b1;
    endcase
  end

  // Perform the access. A map command waits for the host ingress to take it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      ack <= 1'b0;
      map_valid <= 1'b0;
      map_read <= 1'b0;
      tlast_clear <= 1'b0;
      offline <= '0;
      dram_base <= '0;
      select <= '0;
    end else begin
      tlast_clear <= 1'b0;
      map_read <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (start) begin
            if (is_map) begin
              map_valid <= 1'b1;
              core_state <= CORE_MAP;
            end else if (is_read) begin
              map_read <= 1'b1;
              core_state <= CORE_READ;
            end else begin
              ack <= 1'b1;
              core_state <= CORE_ACK;
              if (port_write && !access_error) begin
                case (port_addr)
                  8'h01: tlast_clear <= port_wdata[0];
                  8'h02: offline <= port_wdata[CHANNELS-1:0];
                  8'h03: dram_base <= port_wdata[10:0];
                  8'h04: select <= port_wdata[4:0];
                  default: ;
                endcase
              end
            end
          end
        end
        CORE_MAP: begin
          if (map_done) begin
            map_valid <= 1'b0;
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_READ: begin
          if (!map_read) begin
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_core) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The map answers a read in the cycle after map_read.
  always_comb begin
    case (port_addr)
      8'h05: map_data_read = 32'(map_zone);
      8'h06: map_data_read = 32'(map_capacity);
      default: map_data_read = 32'(map_state);
    endcase
  end

  always_ff @(posedge clk) begin
    if (start && !is_map && !is_read) begin
      answer_error <= access_error;
      answer_data <= port_write ? 32'd0 : read_data;
    end else if (core_state == CORE_READ && !map_read) begin
      answer_error <= 1'b0;
      answer_data <= map_data_read;
    end else if (core_state == CORE_MAP && map_done) begin
      answer_error <= map_refused;
      answer_data <= '0;
    end
  end

  // map command of the selected entry
  always_comb begin
    case (port_addr)
      8'h05: map_kind = MAP_ZONE_WRITE;
      8'h06: map_kind = MAP_CAPACITY_WRITE;
      default: map_kind = (port_wdata[1:0] == 2'd1) ? MAP_OPEN : MAP_FINISH;
    endcase
  end

  assign map_entry = select;
  assign map_data = port_wdata[ZONE_W-1:0];

endmodule
