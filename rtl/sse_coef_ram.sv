// Coefficient SRAM wrapper with the step and host ports
module sse_coef_ram (
  input  logic        clk,
  input  logic        step_read,
  input  logic [10:0] step_address,
  input  logic        host_enable,
  input  logic        host_write,
  input  logic [10:0] host_address,
  input  logic [38:0] host_data,
  output logic [38:0] read_data
);

  // port select
  // The host port is only served while the core is halted and idle, so the
  // two never meet. The step port wins to keep a step's reads intact anyway.
  logic        enable;
  logic        write;
  logic [10:0] address;

  assign enable  = step_read | host_enable;
  assign write   = host_write & ~step_read;
  assign address = step_read ? step_address : host_address;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (host_data),
    .rd_out  (read_data)
  );

endmodule
