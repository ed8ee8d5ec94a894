// Step interface at the west pins. The strobe and gate word are registered
// next to their pins with nothing in front of the flip-flops, and the state
// beats leave from output registers that take the beat staging register of
// the state store one cycle later. Data and last are 0 whenever valid is low.
module sse_step_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        step_strobe,
  input  logic [15:0] step_gate,
  output logic        strobe,
  output logic [15:0] gate,

  input  logic        stage_valid,
  input  logic        stage_last,
  input  logic [95:0] stage_data,
  output logic        step_state_valid,
  output logic        step_state_last,
  output logic [95:0] step_state_data
);

  // input registers
  // No reset here, because a reset term would sit between the pin and the
  // flip-flop. The sequencer ignores the strobe while in reset.
  logic        strobe_q;
  logic [15:0] gate_q;

  always_ff @(posedge clk) begin
    strobe_q <= step_strobe;
    gate_q   <= step_gate;
  end

  assign strobe = strobe_q;
  assign gate   = gate_q;

  // beat clock gate
  logic beat_clk;
  logic beat_enable;
  logic valid_q;

  assign beat_enable = stage_valid | valid_q | ~rst_n;

  sse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // beat output registers
  logic        last_q;
  logic [95:0] data_q;

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q  <= 1'b0;
      data_q  <= '0;
    end else begin
      valid_q <= stage_valid;
      last_q  <= stage_valid & stage_last;
      data_q  <= stage_valid ? stage_data : '0;
    end
  end

  assign step_state_valid = valid_q;
  assign step_state_last  = last_q;
  assign step_state_data  = data_q;

endmodule
