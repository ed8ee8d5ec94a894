// Source stream sink. Each accepted beat writes its pair of sources into
// the shadow buffer, and a last beat commits the update, which holds
// src_ready low until the whole shadow buffer is copied into the active
// buffer: on the edge that starts a step if the update was committed before
// the strobe was sampled, or on the next edge while the core is halted and
// idle.
module sse_source_buffer (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           src_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits [62:50] of a beat are ignored.
  input  logic [63:0]    src_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           src_ready,

  input  logic           step_start,
  input  logic           idle,
  output logic [7:0][23:0] sources,
  output logic           committed,

  input  logic [2:0]     source_index,
  output logic [23:0]    source_read_data
);

  // beat fields
  logic       accept;
  logic [1:0] pair;
  logic       last_beat;

  assign accept    = src_valid & src_ready;
  assign pair      = src_data[49:48];
  assign last_beat = src_data[63];

  // shadow buffer
  logic [3:0][47:0] shadow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_q <= '0;
    end else if (accept) begin
      shadow_q[pair] <= src_data[47:0];
    end
  end

  // commit and copy
  // A step uses the flag as it stood before its strobe, so a last beat
  // accepted on the strobe's own edge waits for the next step. The second
  // term stops a step from taking an update that a halted copy has already
  // taken in the cycle before.
  logic committed_q;
  logic committed_before_q;
  logic ready_q;
  logic take_update;
  logic committed_next;

  assign take_update = committed_q & ((step_start & committed_before_q) | idle);

  always_comb begin
    committed_next = committed_q;
    if (take_update) begin
      committed_next = 1'b0;
    end else if (accept && last_beat) begin
      committed_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_q        <= 1'b0;
      committed_before_q <= 1'b0;
      ready_q            <= 1'b0;
    end else begin
      committed_q        <= committed_next;
      committed_before_q <= committed_q;
      ready_q            <= ~committed_next;
    end
  end

  // active buffer
  logic [7:0][23:0] active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
    end else if (take_update) begin
      active_q <= shadow_q;
    end
  end

  assign src_ready        = ready_q;
  assign committed        = committed_q;
  assign sources          = active_q;
  assign source_read_data = active_q[source_index];

endmodule
