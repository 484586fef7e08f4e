module lemur_rpd
  import rpd_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,

  output logic         dec_valid,
  output logic [31:0]  dec_data,

  input  logic         cpl_valid,
  input  logic [15:0]  cpl_data,

  output logic         cfg_phase,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_reset;
  logic core_reset_port;
  logic cfg_reset;
  logic cfg_reset_port;
  logic cfg_reset_load;
  logic cfg_sync_rst_n;
  logic divided_clk;
  logic cfg_clk;

  logic                   head_valid_e0;
  logic [KEY_BITS-1:0]    head_key_e0;
  logic                   head_first_e0;
  logic                   head_last_e0;
  logic [GROUP_BITS-1:0]  head_group_e0;
  logic [TAG_BITS-1:0]    head_tag_e0;
  logic                   bubble_map_e0;
  logic                   init_active;
  logic [7:0]             init_address;
  logic                   core_open;
  logic                   disabled_offer;
  logic                   queue_high;
  logic                   cpl_high;

  logic                   look_valid_e4;
  logic [1:0]             look_status_e4;
  logic [WORKER_BITS-1:0] look_worker_e4;
  logic                   look_inflight_e4;
  logic                   look_count_e4;
  logic [WORKER_BITS-1:0] load_worker_e5;
  logic [TIME_BITS-1:0]   time_now;

  logic                   enable;
  logic [15:0]            age_tick;
  logic [TIME_BITS-1:0]   age_limit;

  logic                   cmd_request;
  logic [1:0]             cmd_op;
  logic [11:0]            cmd_index;
  logic [255:0]           stage;
  logic                   cmd_ack;
  logic                   cmd_error;
  logic                   cmd_void;
  logic [255:0]           result;

  logic                   tread_request;
  logic [11:0]            tread_index;
  logic                   tread_done;
  logic [WORD_BITS-1:0]   tread_data;
  logic                   cread_request;
  logic [GROUP_BITS-1:0]  cread_group;
  logic                   cread_done;
  logic [16*COUNT_BITS-1:0] cread_data;
  logic                   map_request;
  logic                   map_granted;
  logic                   map_write;
  logic [GROUP_BITS-1:0]  map_row;
  logic [255:0]           map_wdata;
  logic                   map_done;
  logic [255:0]           map_rdata;

  logic                   write_request;
  logic [11:0]            write_address;
  logic [31:0]            write_data;
  logic [3:0]             write_strobe;
  logic                   write_ack;
  logic                   write_error;
  logic [11:0]            read_address;
  logic [31:0]            read_data;
  logic                   read_error;

  logic                   event_header;
  logic                   event_stall;
  logic                   event_hit;
  logic                   event_unpinned;
  logic                   event_orphan;
  logic                   event_allocation;
  logic                   event_release;
  logic                   event_aged;
  logic                   event_completion;
  logic                   event_discarded;
  logic                   event_saturation;
  logic [STAT_COUNT-1:0][31:0] statistics;

  // clocks and resets
  rpd_clock_divider u_clock_divider (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .divided_clk    (divided_clk),
    .cfg_phase      (cfg_phase),
    .cfg_reset_load (cfg_reset_load),
    .cfg_sync_rst_n (cfg_sync_rst_n)
  );

  rpd_clock_mux u_cfg_clock_mux (
    .scan_mode      (scan_mode),
    .functional_clk (divided_clk),
    .test_clk       (core_clk),
    .clk            (cfg_clk)
  );

  rpd_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .load       (1'b1),
    .reset      (core_reset),
    .reset_port (core_reset_port)
  );

  // the cfg reset runs on core_clk, which never stops, so it masks the axi outputs during a joint reset
  rpd_reset_sync u_cfg_reset (
    .clk        (core_clk),
    .rst_n      (cfg_sync_rst_n),
    .load       (cfg_reset_load),
    .reset      (cfg_reset),
    .reset_port (cfg_reset_port)
  );

  // the constraints time both cfg reset registers to the axi outputs over two core cycles
  // off while both reset pins may be low or unknown, since only a joint reset defines these registers
  property cfg_reset_moves_on_cfg_edge;
    @(posedge core_clk) disable iff ((core_rst_n || cfg_rst_n) !== 1'b1) (cfg_reset != $past(cfg_reset) || cfg_reset_port != $past(cfg_reset_port)) |-> $past(cfg_reset_load);
  endproperty

  assert property (cfg_reset_moves_on_cfg_edge);

  // core pipeline
  rpd_ingress u_ingress (
    .clk           (core_clk),
    .reset         (core_reset),
    .reset_port    (core_reset_port),
    .scan_en       (scan_en),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .enable        (enable),
    .cfg_reset     (cfg_reset),
    .queue_high    (queue_high),
    .cpl_high      (cpl_high),
    .map_request   (map_request),
    .map_granted   (map_granted),
    .head_valid_e0 (head_valid_e0),
    .head_key_e0   (head_key_e0),
    .head_first_e0 (head_first_e0),
    .head_last_e0  (head_last_e0),
    .head_group_e0 (head_group_e0),
    .head_tag_e0   (head_tag_e0),
    .bubble_map_e0 (bubble_map_e0),
    .init_active   (init_active),
    .init_address  (init_address),
    .core_open     (core_open),
    .event_header  (event_header),
    .event_stall   (event_stall),
    .disabled_offer(disabled_offer)
  );

  rpd_lookup u_lookup (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .head_valid_e0    (head_valid_e0),
    .head_key_e0      (head_key_e0),
    .head_first_e0    (head_first_e0),
    .head_last_e0     (head_last_e0),
    .init_active      (init_active),
    .init_address     (init_address),
    .queue_high       (queue_high),
    .load_worker_e5   (load_worker_e5),
    .age_tick         (age_tick),
    .age_limit        (age_limit),
    .time_now         (time_now),
    .tread_request    (tread_request),
    .tread_index      (tread_index),
    .tread_done       (tread_done),
    .tread_data       (tread_data),
    .look_valid_e4    (look_valid_e4),
    .look_status_e4   (look_status_e4),
    .look_worker_e4   (look_worker_e4),
    .look_inflight_e4 (look_inflight_e4),
    .look_count_e4    (look_count_e4),
    .event_allocation (event_allocation),
    .event_release    (event_release),
    .event_aged       (event_aged)
  );

  rpd_load u_load (
    .clk              (core_clk),
    .reset            (core_reset),
    .head_valid_e0    (head_valid_e0),
    .head_first_e0    (head_first_e0),
    .head_group_e0    (head_group_e0),
    .look_count_e4    (look_count_e4),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .core_open        (core_open),
    .init_active      (init_active),
    .init_address     (init_address),
    .cread_request    (cread_request),
    .cread_group      (cread_group),
    .cread_done       (cread_done),
    .cread_data       (cread_data),
    .load_worker_e5   (load_worker_e5),
    .cpl_high         (cpl_high),
    .event_completion (event_completion),
    .event_discarded  (event_discarded),
    .event_saturation (event_saturation)
  );

  rpd_decision u_decision (
    .clk              (core_clk),
    .reset            (core_reset),
    .head_valid_e0    (head_valid_e0),
    .head_group_e0    (head_group_e0),
    .head_tag_e0      (head_tag_e0),
    .head_key_low_e0  (head_key_e0[3:0]),
    .bubble_map_e0    (bubble_map_e0),
    .look_valid_e4    (look_valid_e4),
    .look_status_e4   (look_status_e4),
    .look_worker_e4   (look_worker_e4),
    .look_inflight_e4 (look_inflight_e4),
    .load_worker_e5   (load_worker_e5),
    .map_write        (map_write),
    .map_row          (map_row),
    .map_wdata        (map_wdata),
    .map_done         (map_done),
    .map_rdata        (map_rdata),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .event_hit        (event_hit),
    .event_unpinned   (event_unpinned),
    .event_orphan     (event_orphan)
  );

  // indirect access and statistics, core side
  rpd_engine u_engine (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .core_open     (core_open),
    .cfg_reset     (cfg_reset),
    .cfg_phase     (cfg_phase),
    .cmd_request   (cmd_request),
    .cmd_op        (cmd_op),
    .cmd_index     (cmd_index),
    .stage         (stage),
    .cmd_ack       (cmd_ack),
    .cmd_error     (cmd_error),
    .cmd_void      (cmd_void),
    .result        (result),
    .tread_request (tread_request),
    .tread_index   (tread_index),
    .tread_done    (tread_done),
    .tread_data    (tread_data),
    .cread_request (cread_request),
    .cread_group   (cread_group),
    .cread_done    (cread_done),
    .cread_data    (cread_data),
    .map_request   (map_request),
    .map_write     (map_write),
    .map_row       (map_row),
    .map_wdata     (map_wdata),
    .map_granted   (map_granted),
    .map_done      (map_done),
    .map_rdata     (map_rdata)
  );

  rpd_statistics u_statistics (
    .clk              (core_clk),
    .reset            (core_reset),
    .event_header     (event_header),
    .event_hit        (event_hit),
    .event_allocation (event_allocation),
    .event_release    (event_release),
    .event_unpinned   (event_unpinned),
    .event_orphan     (event_orphan),
    .event_aged       (event_aged),
    .event_completion (event_completion),
    .event_discarded  (event_discarded),
    .event_saturation (event_saturation),
    .event_stall      (event_stall),
    .statistics       (statistics)
  );

  // control, cfg_clk
  rpd_axi_slave u_axi (
    .clk           (cfg_clk),
    .reset         (cfg_reset),
    .reset_port    (cfg_reset_port),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_ack     (write_ack),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  rpd_registers u_registers (
    .clk           (cfg_clk),
    .reset         (cfg_reset),
    .scan_en       (scan_en),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_ack     (write_ack),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error),
    .core_reset    (core_reset),
    .core_open     (core_open),
    .disabled_offer(disabled_offer),
    .time_now      (time_now),
    .statistics    (statistics),
    .cmd_request   (cmd_request),
    .cmd_op        (cmd_op),
    .cmd_index     (cmd_index),
    .stage         (stage),
    .cmd_ack       (cmd_ack),
    .cmd_error     (cmd_error),
    .cmd_void      (cmd_void),
    .result        (result),
    .enable        (enable),
    .age_tick      (age_tick),
    .age_limit     (age_limit)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
