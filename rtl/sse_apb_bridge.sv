// APB3 slave in pclk. On the first access-phase edge of a transfer it holds
// address, data and direction in its own registers and raises the request,
// which clk logic answers with an acknowledge over a four-phase handshake.
// When clk logic is seen in reset, a transfer ends with pslverr at once, and
// one that waits for the acknowledge is abandoned with pslverr. A new
// request is raised only once the acknowledge of the last one has fallen.
module sse_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte address, and bits [1:0] are ignored.
  input  logic [16:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic [16:2] request_address,
  output logic [31:0] request_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_up
);

  // reset and handshake synchronizers
  // The acknowledge and core-up synchronizers are not reset, so that right
  // after presetn they already show the state of clk logic.
  logic reset_n;
  logic acknowledge_sync;
  logic core_up_sync;

  sse_sync u_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (reset_n)
  );

  sse_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sse_sync u_core_up_sync (
    .clk (pclk),
    .d   (core_up),
    .q   (core_up_sync)
  );

  // transfer state
  // The core-up flag is also sampled on the setup edge, so that a transfer
  // set up in the first pclk cycle after the core leaves reset still ends
  // with pslverr, whatever the phase of the two clocks.
  logic access;
  logic setup;
  logic refuse_q;
  logic request_q;
  logic pready_q;
  logic pslverr_q;
  logic [31:0] prdata_q;
  logic write_q;

  assign access = psel & penable;
  assign setup  = psel & ~penable;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      refuse_q <= 1'b0;
    end else if (setup) begin
      refuse_q <= ~core_up_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else if (pready_q) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else if (request_q) begin
      if (acknowledge_sync) begin
        request_q <= 1'b0;
        pready_q  <= 1'b1;
        pslverr_q <= response_error;
        prdata_q  <= (write_q || response_error) ? '0 : response_data;
      end else if (!core_up_sync) begin
        request_q <= 1'b0;
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
      end
    end else if (access && !acknowledge_sync) begin
      if (core_up_sync && !refuse_q) begin
        request_q <= 1'b1;
      end else begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
      end
    end
  end

  // held transfer
  // Loaded only when a request is raised and never reset, so that they stay
  // stable for clk logic while a request abandoned by presetn is still served.
  logic [16:2] address_q;
  logic [31:0] data_q;

  always_ff @(posedge pclk) begin
    if (reset_n && !pready_q && !request_q && access && !acknowledge_sync && core_up_sync && !refuse_q) begin
      address_q <= paddr[16:2];
      data_q    <= pwdata;
      write_q   <= pwrite;
    end
  end

  assign prdata          = prdata_q;
  assign pready          = pready_q;
  assign pslverr         = pslverr_q;
  assign request         = request_q;
  assign request_address = address_q;
  assign request_data    = data_q;
  assign request_write   = write_q;

endmodule
