module rpd_engine
  import rpd_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       core_open,
  input  logic                       cfg_reset,
  input  logic                       cfg_phase,

  input  logic                       cmd_request,
  input  logic [1:0]                 cmd_op,
  input  logic [11:0]                cmd_index,
  input  logic [255:0]               stage,
  output logic                       cmd_ack,
  output logic                       cmd_error,
  output logic                       cmd_void,
  output logic [255:0]               result,

  output logic                       tread_request,
  output logic [11:0]                tread_index,
  input  logic                       tread_done,
  input  logic [WORD_BITS-1:0]       tread_data,

  output logic                       cread_request,
  output logic [GROUP_BITS-1:0]      cread_group,
  input  logic                       cread_done,
  input  logic [16*COUNT_BITS-1:0]   cread_data,

  output logic                       map_request,
  output logic                       map_write,
  output logic [GROUP_BITS-1:0]      map_row,
  output logic [255:0]               map_wdata,
  input  logic                       map_granted,
  input  logic                       map_done,
  input  logic [255:0]               map_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    GRANT,
    WAIT,
    ANSWER
  } state_t;

  state_t state;
  logic start;
  logic finish;
  logic answer;
  logic unit_done;
  logic [255:0] unit_data;
  logic result_clk;

  // operands stay stable in the command registers until ack
  assign tread_index = cmd_index;
  assign cread_group = cmd_index[GROUP_BITS-1:0];
  assign map_row = cmd_index[GROUP_BITS-1:0];
  assign map_write = (cmd_op == OP_MAP_WRITE);
  assign map_wdata = stage;

  // answer of the unit serving the operation
  always_comb begin
    case (cmd_op)
      OP_TABLE_READ: begin
        unit_done = tread_done;
        unit_data = {128'b0, tread_data};
      end
      OP_COUNT_READ: begin
        unit_done = cread_done;
        unit_data = {128'b0, cread_data};
      end
      default: begin
        unit_done = map_done;
        unit_data = map_rdata;
      end
    endcase
  end

  assign start = (state == IDLE) && cmd_request && !cmd_ack && core_open;
  assign finish = ((state == GRANT) || (state == WAIT)) && unit_done;

  // the cfg domain reads these at cfg_clk edges, so they change only at the other edges and are stable when sampled
  assign answer = (state == ANSWER) && !cfg_phase;

  // unit requests, held until the edge after done or granted
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      tread_request <= 1'b0;
      cread_request <= 1'b0;
      map_request <= 1'b0;
    end else if (start) begin
      state <= cmd_op[1] ? GRANT : WAIT;
      tread_request <= (cmd_op == OP_TABLE_READ);
      cread_request <= (cmd_op == OP_COUNT_READ);
      map_request <= cmd_op[1];
    end else if (finish) begin
      state <= ANSWER;
      tread_request <= 1'b0;
      cread_request <= 1'b0;
      map_request <= 1'b0;
    end else if (state == GRANT && map_granted) begin
      state <= WAIT;
      map_request <= 1'b0;
    end else if (answer) begin
      state <= IDLE;
    end
  end

  // four-phase answer; a core reset answers any request with an error
  always_ff @(posedge clk) begin
    if (!cfg_phase) begin
      if (reset) begin
        cmd_ack <= cmd_request;
        cmd_error <= 1'b1;
      end else if (answer) begin
        cmd_ack <= 1'b1;
        cmd_error <= 1'b0;
      end else if (!cmd_request) begin
        cmd_ack <= 1'b0;
      end
    end
  end

  // set when the core is reset during a cfg reset, so the command held in the cfg domain is void
  always_ff @(posedge clk) begin
    if (!cfg_phase) begin
      if (reset && cfg_reset) begin
        cmd_void <= 1'b1;
      end else if (!cfg_reset) begin
        cmd_void <= 1'b0;
      end
    end
  end

  // result register
  rpd_clock_gate u_result_gate (
    .clk(clk),
    .enable(finish),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= unit_data;
  end

endmodule
