// Register side of the APB port, in clk. A transfer held behind the APB
// slave's request is captured, decoded in the next cycle and served in the
// one after, and an SRAM read takes one more cycle. Table, select, state,
// source and SRAM accesses are refused unless the core is halted and idle.
// An SRAM word is written whole, from a staged low half and its high half.
module sse_regs (
  input  logic           clk,
  input  logic           rst_n,

  // handshake with the APB slave
  input  logic           request,
  input  logic [16:2]    request_address,
  input  logic [31:0]    request_data,
  input  logic           request_write,
  output logic           acknowledge,
  output logic [31:0]    response_data,
  output logic           response_error,
  output logic           core_up,

  // control and status
  output logic           halt,
  output logic           idle,
  input  logic           busy,
  input  logic           step_start,
  input  logic           overrun,
  input  logic           committed,
  input  logic           saturation,

  // lookup
  output logic           table_write,
  output logic           select_write,
  output logic [3:0]     table_entry,
  output logic [1:0]     table_field,
  output logic           miss_clear,
  input  logic [31:0]    table_read_data,
  input  logic [31:0]    select,
  input  logic [3:0]     topology,
  input  logic           last_miss,
  input  logic           miss,

  // state store and sources
  output logic           state_write,
  output logic [3:0]     state_index,
  input  logic [23:0]    state_read_data,
  output logic [2:0]     source_index,
  input  logic [23:0]    source_read_data,
  output logic [31:0]    write_data,

  // coefficient SRAMs
  output logic [3:0]     sram_enable,
  output logic           sram_write,
  output logic [10:0]    sram_address,
  output logic [38:0]    sram_write_data,
  input  logic [3:0][38:0] sram_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5353_4531;

  // reset state and request synchronizer
  logic up_q;
  logic request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_q <= 1'b0;
    end else begin
      up_q <= 1'b1;
    end
  end

  sse_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // sequence
  typedef enum logic [2:0] {
    SERVE_IDLE,
    SERVE_DECODE,
    SERVE_ACCESS,
    SERVE_SRAM,
    SERVE_RESPOND
  } serve_t;

  serve_t serve_q;
  logic   decode_sram_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_q <= SERVE_IDLE;
    end else begin
      case (serve_q)
        SERVE_IDLE: begin
          if (request_sync) begin
            serve_q <= SERVE_DECODE;
          end
        end
        SERVE_DECODE: begin
          serve_q <= SERVE_ACCESS;
        end
        SERVE_ACCESS: begin
          if (decode_sram_read) begin
            serve_q <= SERVE_SRAM;
          end else begin
            serve_q <= SERVE_RESPOND;
          end
        end
        SERVE_SRAM: begin
          serve_q <= SERVE_RESPOND;
        end
        default: begin
          if (!request_sync) begin
            serve_q <= SERVE_IDLE;
          end
        end
      endcase
    end
  end

  // captured transfer
  // The APB slave holds address, data and direction stable while its
  // request is up, so they are taken in the cycle after the synchronized
  // request is seen.
  logic [16:2] address_q;
  logic [31:0] data_q;
  logic        write_q;

  always_ff @(posedge clk) begin
    if (serve_q == SERVE_IDLE && request_sync) begin
      address_q <= request_address;
      data_q    <= request_data;
      write_q   <= request_write;
    end
  end

  // decode
  logic        in_registers;
  logic        in_table;
  logic        in_state;
  logic        in_source;
  logic        in_sram;
  logic [5:0]  register_index;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_steps;
  logic        is_overrun;
  logic        is_topology;
  logic        is_select;
  logic        is_table_field;
  logic        mapped;
  logic        read_only;
  logic        protected_access;
  logic        sram_high;
  logic        staged_match;
  logic        refused;

  assign idle           = halt & ~busy;
  assign register_index = address_q[7:2];

  assign in_sram      = address_q[16];
  assign in_registers = ~in_sram & address_q[15:8] == 8'h00;
  assign in_table     = ~in_sram & address_q[15:8] == 8'h01;
  assign in_state     = ~in_sram & address_q[15:8] == 8'h02 & address_q[7:6] == 2'b00;
  assign in_source    = ~in_sram & address_q[15:8] == 8'h02 & address_q[7:5] == 3'b010;

  assign is_id          = in_registers & register_index == 6'd0;
  assign is_ctrl        = in_registers & register_index == 6'd1;
  assign is_status      = in_registers & register_index == 6'd2;
  assign is_steps       = in_registers & register_index == 6'd3;
  assign is_overrun     = in_registers & register_index == 6'd4;
  assign is_topology    = in_registers & register_index == 6'd5;
  assign is_select      = in_registers & register_index == 6'd6;
  assign is_table_field = in_table & address_q[3:2] != 2'b11;

  assign mapped           = is_id | is_ctrl | is_status | is_steps | is_overrun | is_topology
                          | is_select | is_table_field | in_state | in_source | in_sram;
  assign read_only        = is_id | is_steps | is_overrun | is_topology | in_source;
  assign protected_access = is_select | is_table_field | in_state | in_source | in_sram;
  assign sram_high        = address_q[2];

  // SRAM staging register
  logic        staged_q;
  logic [1:0]  staged_sram_q;
  logic [10:0] staged_word_q;
  logic [31:0] staged_data_q;

  assign staged_match = staged_q & staged_sram_q == address_q[15:14] & staged_word_q == address_q[13:3];

  assign refused = ~mapped
                 | (write_q & read_only)
                 | (protected_access & ~idle)
                 | (write_q & in_sram & sram_high & ~staged_match);

  // A refused SRAM access and a written word both drop the staged half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_q <= 1'b0;
    end else if (serve_q == SERVE_DECODE && in_sram) begin
      if (refused) begin
        staged_q <= 1'b0;
      end else if (write_q) begin
        staged_q <= ~sram_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve_q == SERVE_DECODE && in_sram && write_q && !sram_high && !refused) begin
      staged_sram_q <= address_q[15:14];
      staged_word_q <= address_q[13:3];
      staged_data_q <= data_q;
    end
  end

  // access strobes
  // Registered at the end of the decode cycle, so that every write and the
  // SRAM access take place on the edge that ends the access cycle.
  logic       ctrl_write_q;
  logic       status_write_q;
  logic       select_write_q;
  logic       table_write_q;
  logic       state_write_q;
  logic [3:0] sram_enable_q;
  logic       sram_write_q;
  logic       sram_read_q;
  logic [3:0] sram_decode;

  assign sram_decode = 4'b0001 << address_q[15:14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_write_q   <= 1'b0;
      status_write_q <= 1'b0;
      select_write_q <= 1'b0;
      table_write_q  <= 1'b0;
      state_write_q  <= 1'b0;
      sram_enable_q  <= '0;
      sram_write_q   <= 1'b0;
      sram_read_q    <= 1'b0;
    end else begin
      ctrl_write_q   <= serve_q == SERVE_DECODE & ~refused & write_q & is_ctrl;
      status_write_q <= serve_q == SERVE_DECODE & ~refused & write_q & is_status;
      select_write_q <= serve_q == SERVE_DECODE & ~refused & write_q & is_select;
      table_write_q  <= serve_q == SERVE_DECODE & ~refused & write_q & is_table_field;
      state_write_q  <= serve_q == SERVE_DECODE & ~refused & write_q & in_state;
      sram_write_q   <= serve_q == SERVE_DECODE & ~refused & write_q & in_sram & sram_high;
      sram_read_q    <= serve_q == SERVE_DECODE & ~refused & ~write_q & in_sram;
      sram_enable_q  <= sram_decode & {4{serve_q == SERVE_DECODE & ~refused & in_sram & (~write_q | sram_high)}};
    end
  end

  assign decode_sram_read = sram_read_q;

  // control register
  logic halt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt_q <= 1'b1;
    end else if (ctrl_write_q) begin
      halt_q <= data_q[0];
    end
  end

  // step counters
  logic [31:0] steps_q;
  logic [31:0] overrun_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_q   <= '0;
      overrun_q <= '0;
    end else begin
      if (step_start) begin
        steps_q <= steps_q + 32'd1;
      end
      if (overrun) begin
        overrun_q <= overrun_q + 32'd1;
      end
    end
  end

  // sticky saturation flag
  // A saturation on the edge of a clearing write sets the flag, so that none is lost.
  logic saturated_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= saturation | (saturated_q & ~(status_write_q & data_q[4]));
    end
  end

  // read multiplexer
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {27'b0, saturated_q, committed, miss, busy, idle};

  // The selects are exclusive, so the multiplexer is a flat AND-OR.
  always_comb begin
    read_value = (ID_VALUE & {32{is_id}})
               | ({31'b0, halt_q} & {32{is_ctrl}})
               | (status_value & {32{is_status}})
               | (steps_q & {32{is_steps}})
               | (overrun_q & {32{is_overrun}})
               | ({23'b0, last_miss, 4'b0, topology} & {32{is_topology}})
               | (select & {32{is_select}})
               | (table_read_data & {32{is_table_field}})
               | ({{8{state_read_data[23]}}, state_read_data} & {32{in_state}})
               | ({{8{source_read_data[23]}}, source_read_data} & {32{in_source}});
  end

  // SRAM read data
  logic [38:0] sram_word;
  logic [31:0] sram_half;

  assign sram_word = sram_read_data[address_q[15:14]];
  assign sram_half = sram_high ? {25'b0, sram_word[38:32]} : sram_word[31:0];

  // response
  // Data and error are not reset, so that they never change while the APB
  // slave may still be sampling them after a reset has dropped the
  // acknowledge.
  logic [31:0] response_data_q;
  logic        response_error_q;
  logic        acknowledge_q;

  always_ff @(posedge clk) begin
    if (serve_q == SERVE_DECODE) begin
      response_error_q <= refused;
    end
    if (serve_q == SERVE_ACCESS) begin
      response_data_q <= read_value;
    end
    if (serve_q == SERVE_SRAM) begin
      response_data_q <= sram_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= (serve_q == SERVE_ACCESS & ~decode_sram_read)
                     | serve_q == SERVE_SRAM
                     | (serve_q == SERVE_RESPOND & request_sync);
    end
  end

  assign acknowledge    = acknowledge_q;
  assign response_data  = response_data_q;
  assign response_error = response_error_q;
  assign core_up        = up_q;

  // unit ports
  assign halt            = halt_q;
  assign miss_clear      = status_write_q & data_q[2];
  assign table_write     = table_write_q;
  assign select_write    = select_write_q;
  assign table_entry     = address_q[7:4];
  assign table_field     = address_q[3:2];
  assign state_write     = state_write_q;
  assign state_index     = address_q[5:2];
  assign source_index    = address_q[4:2];
  assign write_data      = data_q;
  assign sram_enable     = sram_enable_q;
  assign sram_write      = sram_write_q;
  assign sram_address    = address_q[13:3];
  assign sram_write_data = {data_q[6:0], staged_data_q};

endmodule
