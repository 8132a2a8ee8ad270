module ltm_top
  import ltm_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_apb,
  input  logic          rst_core_n,
  input  logic          rst_apb_n,

  input  logic [1279:0] fe_rx_data,
  input  logic [1279:0] fe_rx_mon,
  output logic [1279:0] fe_tx_data,
  output logic [239:0]  fe_cmp_offset,
  output logic [199:0]  fe_cmp_phase,
  output logic [199:0]  fe_mon_phase,
  output logic [159:0]  fe_mon_offset,
  output logic [191:0]  fe_wire_eq,
  output logic [239:0]  fe_wire_skew,

  input  logic          ad_train_start,
  output logic          ad_busy,
  output logic          ad_done,
  output logic [7:0]    ad_fail,
  output logic          ad_irq,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [15:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // chains 32 to 36 are the parent's own, stitched after synthesis
  input  logic [36:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [36:0]   scan_out
);

  // reset leaves of the parent
  localparam int LEAF_CONTROL_TILE = 0;
  localparam int LEAF_CONTROL = 8;
  localparam int LEAF_SCHEDULE = 9;
  localparam int LEAF_CSR = 10;
  localparam int LEAF_COLLECT = 11;
  localparam int LEAF_BANK = 12;
  localparam int LEAVES = 32;

  logic [TILES-1:0]                 tile_rst_n;
  logic [LEAVES-1:0]                core_rst_n;
  logic                             core_ready;
  logic                             apb_rst_n;
  logic                             crossing_rst_n;

  // tile ports
  logic [TILES-1:0][31:0]           res_data;
  logic [TILES-1:0]                 res_valid;
  logic [TILES-1:0]                 res_last;
  logic [TILES-1:0][1:0]            res_kind;
  logic [TILES-1:0]                 cfg_valid;
  logic [TILES-1:0]                 cfg_write;
  logic [TILES-1:0]                 cfg_step;
  logic [TILES-1:0][7:0]            cfg_addr;
  logic [TILES-1:0][15:0]           cfg_wdata;
  logic [TILES-1:0][15:0]           cfg_rdata;
  logic [TILES-1:0]                 cfg_rvalid;
  logic [TILES-1:0]                 cfg_issue_valid;
  logic [TILES-1:0]                 cfg_issue_write;
  logic [TILES-1:0]                 cfg_issue_step;
  logic [TILES-1:0][7:0]            cfg_issue_addr;
  logic [TILES-1:0][15:0]           cfg_issue_wdata;
  logic [TILES-1:0][15:0]           cfg_return_data;
  logic [TILES-1:0]                 cfg_return_valid;
  logic [TILES-1:0]                 dwl_start;
  logic [TILES-1:0]                 dwl_mode;
  logic [TILES-1:0][4:0]            dwl_phase;
  logic [TILES-1:0][3:0]            dwl_offset;

  // apb crossing
  logic                             request;
  logic [1:0]                       request_tag;
  logic [15:0]                      request_address;
  logic [31:0]                      request_wdata;
  logic                             request_write;
  logic                             acknowledge;
  logic                             core_idle;
  logic [1:0]                       answer_tag;
  logic [31:0]                      answer_rdata;
  logic                             answer_error;
  logic                             command_valid;
  logic [15:0]                      command_address;
  logic [31:0]                      command_wdata;
  logic                             command_write;
  logic                             command_done;
  logic [31:0]                      command_rdata;
  logic                             command_error;

  // control
  logic                             train_start;
  logic [3:0]                       settle_count;
  logic [2:0]                       mirror;
  logic [15:0]                      ceiling;
  logic [4:0]                       train_phase;
  logic [3:0]                       train_offset;
  logic                             train_busy;
  logic                             train_done_event;
  logic [1:0]                       train_stage;
  logic                             train_request;
  logic [4:0]                       request_phase;
  logic [3:0]                       request_offset;
  logic                             sweep_start;
  logic                             single_start;
  logic                             pattern;
  logic [4:0]                       point_phase;
  logic [3:0]                       point_offset;
  logic                             dwell_busy;
  logic                             dwell_complete;
  logic                             sweep_done_event;
  logic [15:0]                      dwell_count;
  logic [TILES-1:0]                 access_valid;
  logic                             access_write;
  logic [7:0]                       access_address;
  logic [15:0]                      access_wdata;
  logic [TILES-1:0]                 access_issued;

  // results and maps
  logic                             stream_merge;
  logic [4:0]                       stream_phase;
  logic [3:0]                       stream_offset;
  logic [TILES-1:0]                 sign_valid;
  logic [TILES-1:0]                 sign_arrived;
  logic [TILES-1:0][31:0]           sign_word;
  logic [TILES*COMPARATORS-1:0]     merge_valid;
  logic [TILES-1:0][RESULT_BITS-1:0] merge_count;
  logic [6:0]                       merge_word;
  logic [1:0]                       merge_lane;
  logic [BANKS-1:0]                 merge_write;
  logic                             merge_pending;
  logic [7:0]                       absorb_cycles;
  logic                             clear_start;
  logic [BANKS-1:0]                 clear_busy;
  logic [BANKS-1:0]                 map_valid;
  logic                             map_write;
  logic [7:0]                       map_word;
  logic                             map_half;
  logic [31:0]                      map_wdata;
  logic [BANKS-1:0]                 map_done;
  logic [BANKS-1:0][31:0]           map_rdata;

  ltm_reset_sync #(
    .TILES (TILES),
    .LEAVES(LEAVES)
  ) u_reset (
    .clk_core      (clk_core),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_apb_n     (rst_apb_n),
    .tile_rst_n    (tile_rst_n),
    .core_rst_n    (core_rst_n),
    .core_ready    (core_ready),
    .apb_rst_n     (apb_rst_n),
    .crossing_rst_n(crossing_rst_n)
  );

  // apb side, clk_apb
  ltm_apb_slave u_apb (
    .clk            (clk_apb),
    .rst_n          (apb_rst_n),
    .reset_in_n     (rst_apb_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_tag    (request_tag),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .core_idle      (core_idle),
    .answer_tag     (answer_tag),
    .answer_rdata   (answer_rdata),
    .answer_error   (answer_error)
  );

  // core end of the crossing, cleared only by the apb reset
  ltm_apb_cdc u_cdc (
    .clk            (clk_core),
    .rst_n          (crossing_rst_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .request        (request),
    .request_tag    (request_tag),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .idle           (core_idle),
    .answer_tag     (answer_tag),
    .answer_rdata   (answer_rdata),
    .answer_error   (answer_error),
    .command_valid  (command_valid),
    .command_address(command_address),
    .command_wdata  (command_wdata),
    .command_write  (command_write),
    .command_done   (command_done),
    .command_rdata  (command_rdata),
    .command_error  (command_error)
  );

  ltm_csr u_csr (
    .clk             (clk_core),
    .rst_n           (core_rst_n[LEAF_CSR]),
    .ready           (core_ready),
    .command_valid   (command_valid),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .command_write   (command_write),
    .command_done    (command_done),
    .command_rdata   (command_rdata),
    .command_error   (command_error),
    .ad_train_start  (ad_train_start),
    .ad_busy         (ad_busy),
    .ad_irq          (ad_irq),
    .train_start     (train_start),
    .settle_count    (settle_count),
    .mirror          (mirror),
    .ceiling         (ceiling),
    .train_phase     (train_phase),
    .train_offset    (train_offset),
    .train_busy      (train_busy),
    .train_done      (ad_done),
    .train_done_event(train_done_event),
    .train_stage     (train_stage),
    .train_fail      (ad_fail),
    .sweep_start     (sweep_start),
    .single_start    (single_start),
    .pattern         (pattern),
    .point_phase     (point_phase),
    .point_offset    (point_offset),
    .dwell_busy      (dwell_busy),
    .sweep_done_event(sweep_done_event),
    .dwell_count     (dwell_count),
    .absorb_cycles   (absorb_cycles),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_issued   (access_issued),
    .cfg_rvalid      (cfg_return_valid),
    .cfg_rdata       (cfg_return_data),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .map_valid       (map_valid),
    .map_write       (map_write),
    .map_word        (map_word),
    .map_half        (map_half),
    .map_wdata       (map_wdata),
    .map_done        (map_done),
    .map_rdata       (map_rdata)
  );

  ltm_gradient_ctrl u_control (
    .clk           (clk_core),
    .rst_n         (core_rst_n[LEAF_CONTROL]),
    .rst_tile_n    (core_rst_n[LEAF_CONTROL_TILE +: TILES]),
    .scan_en       (scan_en),
    .train_start   (train_start),
    .settle_count  (settle_count),
    .mirror        (mirror),
    .ceiling       (ceiling),
    .point_phase   (train_phase),
    .point_offset  (train_offset),
    .sign_valid    (sign_valid),
    .sign_word     (sign_word),
    .dwell_complete(dwell_complete),
    .train_request (train_request),
    .request_phase (request_phase),
    .request_offset(request_offset),
    .busy          (train_busy),
    .done          (ad_done),
    .done_event    (train_done_event),
    .phase         (train_stage),
    .fail          (ad_fail),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_issued (access_issued),
    .cfg_valid     (cfg_issue_valid),
    .cfg_write     (cfg_issue_write),
    .cfg_step      (cfg_issue_step),
    .cfg_addr      (cfg_issue_addr),
    .cfg_wdata     (cfg_issue_wdata)
  );

  // The settings bus crosses up to half the strip, so it takes one register
  // each way between the center block and each tile.
  always_ff @(posedge clk_core) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (!core_rst_n[LEAF_CONTROL_TILE + tile]) begin
        cfg_valid[tile] <= 1'b0;
        cfg_return_valid[tile] <= 1'b0;
      end else begin
        cfg_valid[tile] <= cfg_issue_valid[tile];
        cfg_return_valid[tile] <= cfg_rvalid[tile];
      end
      cfg_write[tile] <= cfg_issue_write[tile];
      cfg_step[tile] <= cfg_issue_step[tile];
      cfg_addr[tile] <= cfg_issue_addr[tile];
      cfg_wdata[tile] <= cfg_issue_wdata[tile];
      cfg_return_data[tile] <= cfg_rdata[tile];
    end
  end

  ltm_dwell_sched u_schedule (
    .clk           (clk_core),
    .rst_n         (core_rst_n[LEAF_SCHEDULE]),
    .ready         (core_ready),
    .train_request (train_request),
    .train_phase   (request_phase),
    .train_offset  (request_offset),
    .sweep_start   (sweep_start),
    .single_start  (single_start),
    .pattern       (pattern),
    .point_phase   (point_phase),
    .point_offset  (point_offset),
    .sign_valid    (sign_arrived),
    .merge_pending (merge_pending),
    .busy          (dwell_busy),
    .dwell_complete(dwell_complete),
    .sweep_done    (sweep_done_event),
    .dwell_count   (dwell_count),
    .stream_merge  (stream_merge),
    .stream_phase  (stream_phase),
    .stream_offset (stream_offset),
    .dwl_start     (dwl_start),
    .dwl_mode      (dwl_mode),
    .dwl_phase     (dwl_phase),
    .dwl_offset    (dwl_offset)
  );

  ltm_result_collect u_collect (
    .clk          (clk_core),
    .rst_n        (core_rst_n[LEAF_COLLECT]),
    .ready        (core_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_kind     (res_kind),
    .stream_merge (stream_merge),
    .stream_phase (stream_phase),
    .stream_offset(stream_offset),
    .sign_valid   (sign_valid),
    .sign_word    (sign_word),
    .sign_arrived (sign_arrived),
    .merge_valid  (merge_valid),
    .merge_count  (merge_count),
    .merge_word   (merge_word),
    .merge_lane   (merge_lane),
    .merge_write  (merge_write),
    .merge_pending(merge_pending),
    .absorb_cycles(absorb_cycles)
  );

  // map banks, b = 5p + k holds comparator k of tiles 2p and 2p+1
  ltm_map_bank u_bank_0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 0]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[0]),
    .merge_valid ({merge_valid[5], merge_valid[0]}),
    .merge_count ({merge_count[1], merge_count[0]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[0]),
    .access_valid(map_valid[0]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[0]),
    .access_rdata(map_rdata[0])
  );

  ltm_map_bank u_bank_1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 1]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[1]),
    .merge_valid ({merge_valid[6], merge_valid[1]}),
    .merge_count ({merge_count[1], merge_count[0]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[1]),
    .access_valid(map_valid[1]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[1]),
    .access_rdata(map_rdata[1])
  );

  ltm_map_bank u_bank_2 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 2]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[2]),
    .merge_valid ({merge_valid[7], merge_valid[2]}),
    .merge_count ({merge_count[1], merge_count[0]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[2]),
    .access_valid(map_valid[2]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[2]),
    .access_rdata(map_rdata[2])
  );

  ltm_map_bank u_bank_3 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 3]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[3]),
    .merge_valid ({merge_valid[8], merge_valid[3]}),
    .merge_count ({merge_count[1], merge_count[0]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[3]),
    .access_valid(map_valid[3]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[3]),
    .access_rdata(map_rdata[3])
  );

  ltm_map_bank u_bank_4 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 4]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[4]),
    .merge_valid ({merge_valid[9], merge_valid[4]}),
    .merge_count ({merge_count[1], merge_count[0]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[4]),
    .access_valid(map_valid[4]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[4]),
    .access_rdata(map_rdata[4])
  );

  ltm_map_bank u_bank_5 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 5]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[5]),
    .merge_valid ({merge_valid[15], merge_valid[10]}),
    .merge_count ({merge_count[3], merge_count[2]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[5]),
    .access_valid(map_valid[5]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[5]),
    .access_rdata(map_rdata[5])
  );

  ltm_map_bank u_bank_6 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 6]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[6]),
    .merge_valid ({merge_valid[16], merge_valid[11]}),
    .merge_count ({merge_count[3], merge_count[2]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[6]),
    .access_valid(map_valid[6]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[6]),
    .access_rdata(map_rdata[6])
  );

  ltm_map_bank u_bank_7 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 7]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[7]),
    .merge_valid ({merge_valid[17], merge_valid[12]}),
    .merge_count ({merge_count[3], merge_count[2]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[7]),
    .access_valid(map_valid[7]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[7]),
    .access_rdata(map_rdata[7])
  );

  ltm_map_bank u_bank_8 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 8]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[8]),
    .merge_valid ({merge_valid[18], merge_valid[13]}),
    .merge_count ({merge_count[3], merge_count[2]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[8]),
    .access_valid(map_valid[8]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[8]),
    .access_rdata(map_rdata[8])
  );

  ltm_map_bank u_bank_9 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 9]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[9]),
    .merge_valid ({merge_valid[19], merge_valid[14]}),
    .merge_count ({merge_count[3], merge_count[2]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[9]),
    .access_valid(map_valid[9]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[9]),
    .access_rdata(map_rdata[9])
  );

  ltm_map_bank u_bank_10 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 10]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[10]),
    .merge_valid ({merge_valid[25], merge_valid[20]}),
    .merge_count ({merge_count[5], merge_count[4]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[10]),
    .access_valid(map_valid[10]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[10]),
    .access_rdata(map_rdata[10])
  );

  ltm_map_bank u_bank_11 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 11]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[11]),
    .merge_valid ({merge_valid[26], merge_valid[21]}),
    .merge_count ({merge_count[5], merge_count[4]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[11]),
    .access_valid(map_valid[11]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[11]),
    .access_rdata(map_rdata[11])
  );

  ltm_map_bank u_bank_12 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 12]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[12]),
    .merge_valid ({merge_valid[27], merge_valid[22]}),
    .merge_count ({merge_count[5], merge_count[4]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[12]),
    .access_valid(map_valid[12]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[12]),
    .access_rdata(map_rdata[12])
  );

  ltm_map_bank u_bank_13 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 13]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[13]),
    .merge_valid ({merge_valid[28], merge_valid[23]}),
    .merge_count ({merge_count[5], merge_count[4]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[13]),
    .access_valid(map_valid[13]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[13]),
    .access_rdata(map_rdata[13])
  );

  ltm_map_bank u_bank_14 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 14]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[14]),
    .merge_valid ({merge_valid[29], merge_valid[24]}),
    .merge_count ({merge_count[5], merge_count[4]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[14]),
    .access_valid(map_valid[14]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[14]),
    .access_rdata(map_rdata[14])
  );

  ltm_map_bank u_bank_15 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 15]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[15]),
    .merge_valid ({merge_valid[35], merge_valid[30]}),
    .merge_count ({merge_count[7], merge_count[6]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[15]),
    .access_valid(map_valid[15]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[15]),
    .access_rdata(map_rdata[15])
  );

  ltm_map_bank u_bank_16 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 16]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[16]),
    .merge_valid ({merge_valid[36], merge_valid[31]}),
    .merge_count ({merge_count[7], merge_count[6]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[16]),
    .access_valid(map_valid[16]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[16]),
    .access_rdata(map_rdata[16])
  );

  ltm_map_bank u_bank_17 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 17]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[17]),
    .merge_valid ({merge_valid[37], merge_valid[32]}),
    .merge_count ({merge_count[7], merge_count[6]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[17]),
    .access_valid(map_valid[17]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[17]),
    .access_rdata(map_rdata[17])
  );

  ltm_map_bank u_bank_18 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 18]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[18]),
    .merge_valid ({merge_valid[38], merge_valid[33]}),
    .merge_count ({merge_count[7], merge_count[6]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[18]),
    .access_valid(map_valid[18]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[18]),
    .access_rdata(map_rdata[18])
  );

  ltm_map_bank u_bank_19 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[LEAF_BANK + 19]),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clear_busy  (clear_busy[19]),
    .merge_valid ({merge_valid[39], merge_valid[34]}),
    .merge_count ({merge_count[7], merge_count[6]}),
    .merge_word  (merge_word),
    .merge_lane  (merge_lane),
    .merge_write (merge_write[19]),
    .access_valid(map_valid[19]),
    .access_write(map_write),
    .access_word (map_word),
    .access_half (map_half),
    .access_wdata(map_wdata),
    .access_done (map_done[19]),
    .access_rdata(map_rdata[19])
  );

  // tiles, scan chain 4t+c is chain c of tile t
  ltm_tile u_tile_0 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_rst_n[0]),
    .fe_rx_data   (fe_rx_data[159:0]),
    .fe_rx_mon    (fe_rx_mon[159:0]),
    .fe_tx_data   (fe_tx_data[159:0]),
    .fe_cmp_offset(fe_cmp_offset[29:0]),
    .fe_cmp_phase (fe_cmp_phase[24:0]),
    .fe_mon_phase (fe_mon_phase[24:0]),
    .fe_mon_offset(fe_mon_offset[19:0]),
    .fe_wire_eq   (fe_wire_eq[23:0]),
    .fe_wire_skew (fe_wire_skew[29:0]),
    .res_data     (res_data[0]),
    .res_valid    (res_valid[0]),
    .res_last     (res_last[0]),
    .res_kind     (res_kind[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_step     (cfg_step[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .cfg_rvalid   (cfg_rvalid[0]),
    .dwl_start    (dwl_start[0]),
    .dwl_mode     (dwl_mode[0]),
    .dwl_phase    (dwl_phase[0]),
    .dwl_offset   (dwl_offset[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  ltm_tile u_tile_1 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_rst_n[1]),
    .fe_rx_data   (fe_rx_data[319:160]),
    .fe_rx_mon    (fe_rx_mon[319:160]),
    .fe_tx_data   (fe_tx_data[319:160]),
    .fe_cmp_offset(fe_cmp_offset[59:30]),
    .fe_cmp_phase (fe_cmp_phase[49:25]),
    .fe_mon_phase (fe_mon_phase[49:25]),
    .fe_mon_offset(fe_mon_offset[39:20]),
    .fe_wire_eq   (fe_wire_eq[47:24]),
    .fe_wire_skew (fe_wire_skew[59:30]),
    .res_data     (res_data[1]),
    .res_valid    (res_valid[1]),
    .res_last     (res_last[1]),
    .res_kind     (res_kind[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_step     (cfg_step[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .cfg_rvalid   (cfg_rvalid[1]),
    .dwl_start    (dwl_start[1]),
    .dwl_mode     (dwl_mode[1]),
    .dwl_phase    (dwl_phase[1]),
    .dwl_offset   (dwl_offset[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  ltm_tile u_tile_2 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_rst_n[2]),
    .fe_rx_data   (fe_rx_data[479:320]),
    .fe_rx_mon    (fe_rx_mon[479:320]),
    .fe_tx_data   (fe_tx_data[479:320]),
    .fe_cmp_offset(fe_cmp_offset[89:60]),
    .fe_cmp_phase (fe_cmp_phase[74:50]),
    .fe_mon_phase (fe_mon_phase[74:50]),
    .fe_mon_offset(fe_mon_offset[59:40]),
    .fe_wire_eq   (fe_wire_eq[71:48]),
    .fe_wire_skew (fe_wire_skew[89:60]),
    .res_data     (res_data[2]),
    .res_valid    (res_valid[2]),
    .res_last     (res_last[2]),
    .res_kind     (res_kind[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_step     (cfg_step[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .cfg_rvalid   (cfg_rvalid[2]),
    .dwl_start    (dwl_start[2]),
    .dwl_mode     (dwl_mode[2]),
    .dwl_phase    (dwl_phase[2]),
    .dwl_offset   (dwl_offset[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  ltm_tile u_tile_3 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_rst_n[3]),
    .fe_rx_data   (fe_rx_data[639:480]),
    .fe_rx_mon    (fe_rx_mon[639:480]),
    .fe_tx_data   (fe_tx_data[639:480]),
    .fe_cmp_offset(fe_cmp_offset[119:90]),
    .fe_cmp_phase (fe_cmp_phase[99:75]),
    .fe_mon_phase (fe_mon_phase[99:75]),
    .fe_mon_offset(fe_mon_offset[79:60]),
    .fe_wire_eq   (fe_wire_eq[95:72]),
    .fe_wire_skew (fe_wire_skew[119:90]),
    .res_data     (res_data[3]),
    .res_valid    (res_valid[3]),
    .res_last     (res_last[3]),
    .res_kind     (res_kind[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_step     (cfg_step[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .cfg_rvalid   (cfg_rvalid[3]),
    .dwl_start    (dwl_start[3]),
    .dwl_mode     (dwl_mode[3]),
    .dwl_phase    (dwl_phase[3]),
    .dwl_offset   (dwl_offset[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  ltm_tile u_tile_4 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_rst_n[4]),
    .fe_rx_data   (fe_rx_data[799:640]),
    .fe_rx_mon    (fe_rx_mon[799:640]),
    .fe_tx_data   (fe_tx_data[799:640]),
    .fe_cmp_offset(fe_cmp_offset[149:120]),
    .fe_cmp_phase (fe_cmp_phase[124:100]),
    .fe_mon_phase (fe_mon_phase[124:100]),
    .fe_mon_offset(fe_mon_offset[99:80]),
    .fe_wire_eq   (fe_wire_eq[119:96]),
    .fe_wire_skew (fe_wire_skew[149:120]),
    .res_data     (res_data[4]),
    .res_valid    (res_valid[4]),
    .res_last     (res_last[4]),
    .res_kind     (res_kind[4]),
    .cfg_valid    (cfg_valid[4]),
    .cfg_write    (cfg_write[4]),
    .cfg_step     (cfg_step[4]),
    .cfg_addr     (cfg_addr[4]),
    .cfg_wdata    (cfg_wdata[4]),
    .cfg_rdata    (cfg_rdata[4]),
    .cfg_rvalid   (cfg_rvalid[4]),
    .dwl_start    (dwl_start[4]),
    .dwl_mode     (dwl_mode[4]),
    .dwl_phase    (dwl_phase[4]),
    .dwl_offset   (dwl_offset[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  ltm_tile u_tile_5 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_rst_n[5]),
    .fe_rx_data   (fe_rx_data[959:800]),
    .fe_rx_mon    (fe_rx_mon[959:800]),
    .fe_tx_data   (fe_tx_data[959:800]),
    .fe_cmp_offset(fe_cmp_offset[179:150]),
    .fe_cmp_phase (fe_cmp_phase[149:125]),
    .fe_mon_phase (fe_mon_phase[149:125]),
    .fe_mon_offset(fe_mon_offset[119:100]),
    .fe_wire_eq   (fe_wire_eq[143:120]),
    .fe_wire_skew (fe_wire_skew[179:150]),
    .res_data     (res_data[5]),
    .res_valid    (res_valid[5]),
    .res_last     (res_last[5]),
    .res_kind     (res_kind[5]),
    .cfg_valid    (cfg_valid[5]),
    .cfg_write    (cfg_write[5]),
    .cfg_step     (cfg_step[5]),
    .cfg_addr     (cfg_addr[5]),
    .cfg_wdata    (cfg_wdata[5]),
    .cfg_rdata    (cfg_rdata[5]),
    .cfg_rvalid   (cfg_rvalid[5]),
    .dwl_start    (dwl_start[5]),
    .dwl_mode     (dwl_mode[5]),
    .dwl_phase    (dwl_phase[5]),
    .dwl_offset   (dwl_offset[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  ltm_tile u_tile_6 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_rst_n[6]),
    .fe_rx_data   (fe_rx_data[1119:960]),
    .fe_rx_mon    (fe_rx_mon[1119:960]),
    .fe_tx_data   (fe_tx_data[1119:960]),
    .fe_cmp_offset(fe_cmp_offset[209:180]),
    .fe_cmp_phase (fe_cmp_phase[174:150]),
    .fe_mon_phase (fe_mon_phase[174:150]),
    .fe_mon_offset(fe_mon_offset[139:120]),
    .fe_wire_eq   (fe_wire_eq[167:144]),
    .fe_wire_skew (fe_wire_skew[209:180]),
    .res_data     (res_data[6]),
    .res_valid    (res_valid[6]),
    .res_last     (res_last[6]),
    .res_kind     (res_kind[6]),
    .cfg_valid    (cfg_valid[6]),
    .cfg_write    (cfg_write[6]),
    .cfg_step     (cfg_step[6]),
    .cfg_addr     (cfg_addr[6]),
    .cfg_wdata    (cfg_wdata[6]),
    .cfg_rdata    (cfg_rdata[6]),
    .cfg_rvalid   (cfg_rvalid[6]),
    .dwl_start    (dwl_start[6]),
    .dwl_mode     (dwl_mode[6]),
    .dwl_phase    (dwl_phase[6]),
    .dwl_offset   (dwl_offset[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  ltm_tile u_tile_7 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_rst_n[7]),
    .fe_rx_data   (fe_rx_data[1279:1120]),
    .fe_rx_mon    (fe_rx_mon[1279:1120]),
    .fe_tx_data   (fe_tx_data[1279:1120]),
    .fe_cmp_offset(fe_cmp_offset[239:210]),
    .fe_cmp_phase (fe_cmp_phase[199:175]),
    .fe_mon_phase (fe_mon_phase[199:175]),
    .fe_mon_offset(fe_mon_offset[159:140]),
    .fe_wire_eq   (fe_wire_eq[191:168]),
    .fe_wire_skew (fe_wire_skew[239:210]),
    .res_data     (res_data[7]),
    .res_valid    (res_valid[7]),
    .res_last     (res_last[7]),
    .res_kind     (res_kind[7]),
    .cfg_valid    (cfg_valid[7]),
    .cfg_write    (cfg_write[7]),
    .cfg_step     (cfg_step[7]),
    .cfg_addr     (cfg_addr[7]),
    .cfg_wdata    (cfg_wdata[7]),
    .cfg_rdata    (cfg_rdata[7]),
    .cfg_rvalid   (cfg_rvalid[7]),
    .dwl_start    (dwl_start[7]),
    .dwl_mode     (dwl_mode[7]),
    .dwl_phase    (dwl_phase[7]),
    .dwl_offset   (dwl_offset[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  assign scan_out[36:32] = '0;

endmodule
