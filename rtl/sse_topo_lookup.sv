// Topology lookup. The 24-bit key is the gate word with the signs of eight
// selected states above it, and entry e of the 16-entry table matches when
// it is enabled and the key equals its pattern under its mask. On the edge
// that starts a step the lowest matching entry gives the topology, and a
// miss gives topology 0 and sets the sticky miss flag.
module sse_topo_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] gate,
  input  logic [15:0] state_signs,
  input  logic        step_start,

  input  logic        table_write,
  input  logic        select_write,
  input  logic [3:0]  table_entry,
  input  logic [1:0]  table_field,
  input  logic [31:0] write_data,
  input  logic        miss_clear,
  output logic [31:0] table_read_data,
  output logic [31:0] select,

  output logic [3:0]  topology,
  output logic        last_miss,
  output logic        miss
);

  localparam int ENTRIES = 16;
  localparam int KEY_BITS = 24;

  localparam logic [1:0] FIELD_PATTERN = 2'd0;
  localparam logic [1:0] FIELD_MASK    = 2'd1;
  localparam logic [1:0] FIELD_ENTRY   = 2'd2;

  // table clock gate
  logic table_clk;
  logic table_enable;

  assign table_enable = table_write | select_write | ~rst_n;

  sse_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // table and select registers
  logic [ENTRIES-1:0][KEY_BITS-1:0] pattern_q;
  logic [ENTRIES-1:0][KEY_BITS-1:0] mask_q;
  logic [ENTRIES-1:0][3:0]          entry_topology_q;
  logic [ENTRIES-1:0]               entry_enable_q;
  logic [31:0]                      select_q;

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      pattern_q        <= '0;
      mask_q           <= '0;
      entry_topology_q <= '0;
      entry_enable_q   <= '0;
      select_q         <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (table_write && table_entry == 4'(e)) begin
          if (table_field == FIELD_PATTERN) begin
            pattern_q[e] <= write_data[KEY_BITS-1:0];
          end
          if (table_field == FIELD_MASK) begin
            mask_q[e] <= write_data[KEY_BITS-1:0];
          end
          if (table_field == FIELD_ENTRY) begin
            entry_topology_q[e] <= write_data[3:0];
            entry_enable_q[e]   <= write_data[31];
          end
        end
      end
      if (select_write) begin
        select_q <= write_data;
      end
    end
  end

  // host read
  always_comb begin
    case (table_field)
      FIELD_PATTERN: table_read_data = {8'b0, pattern_q[table_entry]};
      FIELD_MASK:    table_read_data = {8'b0, mask_q[table_entry]};
      default:       table_read_data = {entry_enable_q[table_entry], 27'b0, entry_topology_q[table_entry]};
    endcase
  end

  assign select = select_q;

  // sign key
  // The selected signs are registered every cycle, which takes the select
  // multiplexers out of the lookup path. x and SELECT only change while no
  // step can start, so the register always holds the signs as they stand.
  logic [7:0] sign_key_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      sign_key_q[i] <= state_signs[select_q[4*i +: 4]];
    end
  end

  // match and priority
  logic [KEY_BITS-1:0] key;
  logic [ENTRIES-1:0]  match;
  logic [ENTRIES-1:0]  winner;
  logic [3:0]          found_topology;
  logic                found;

  assign key = {sign_key_q, gate};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_enable_q[e] & (((key ^ pattern_q[e]) & mask_q[e]) == '0);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      winner[e] = match[e] & ((match & ((ENTRIES'(1) << e) - ENTRIES'(1))) == '0);
    end
  end

  always_comb begin
    found_topology = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      found_topology = found_topology | (entry_topology_q[e] & {4{winner[e]}});
    end
  end

  assign found = |match;

  // result registers
  logic [3:0] topology_q;
  logic       last_miss_q;
  logic       miss_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      topology_q  <= '0;
      last_miss_q <= 1'b0;
    end else if (step_start) begin
      topology_q  <= found_topology;
      last_miss_q <= ~found;
    end
  end

  // A miss on the edge of a clear sets the flag, so that it is never lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_q <= 1'b0;
    end else if (step_start && !found) begin
      miss_q <= 1'b1;
    end else if (miss_clear) begin
      miss_q <= 1'b0;
    end
  end

  assign topology  = topology_q;
  assign last_miss = last_miss_q;
  assign miss      = miss_q;

endmodule
