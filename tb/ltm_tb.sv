module ltm_tb;

  import ltm_pkg::*;
  import ltm_tb_pkg::*;
  import ltm_tb_env_pkg::*;

  ltm_tb_if bus ();
  ltm_tb_env env;
  real core_period_ns;

  ltm_top dut (
    .clk_core      (bus.clk_core),
    .clk_apb       (bus.clk_apb),
    .rst_core_n    (bus.rst_core_n),
    .rst_apb_n     (bus.rst_apb_n),
    .fe_rx_data    (bus.fe_rx_data),
    .fe_rx_mon     (bus.fe_rx_mon),
    .fe_tx_data    (bus.fe_tx_data),
    .fe_cmp_offset (bus.fe_cmp_offset),
    .fe_cmp_phase  (bus.fe_cmp_phase),
    .fe_mon_phase  (bus.fe_mon_phase),
    .fe_mon_offset (bus.fe_mon_offset),
    .fe_wire_eq    (bus.fe_wire_eq),
    .fe_wire_skew  (bus.fe_wire_skew),
    .ad_train_start(bus.ad_train_start),
    .ad_busy       (bus.ad_busy),
    .ad_done       (bus.ad_done),
    .ad_fail       (bus.ad_fail),
    .ad_irq        (bus.ad_irq),
    .apb_psel      (bus.apb_psel),
    .apb_penable   (bus.apb_penable),
    .apb_pwrite    (bus.apb_pwrite),
    .apb_paddr     (bus.apb_paddr),
    .apb_pwdata    (bus.apb_pwdata),
    .apb_prdata    (bus.apb_prdata),
    .apb_pready    (bus.apb_pready),
    .apb_pslverr   (bus.apb_pslverr),
    .scan_en       (bus.scan_en),
    .scan_in       (bus.scan_in),
    .scan_out      (bus.scan_out)
  );

  ltm_tb_front_end u_front_end (
    .clk       (bus.clk_core),
    .tx_data   (bus.fe_tx_data),
    .cmp_offset(bus.fe_cmp_offset),
    .cmp_phase (bus.fe_cmp_phase),
    .mon_phase (bus.fe_mon_phase),
    .mon_offset(bus.fe_mon_offset),
    .wire_eq   (bus.fe_wire_eq),
    .wire_skew (bus.fe_wire_skew),
    .rx_data   (bus.fe_rx_data),
    .rx_mon    (bus.fe_rx_mon)
  );

  ltm_tb_scoreboard u_scoreboard (
    .clk       (bus.clk_core),
    .rx_data   (bus.fe_rx_data),
    .rx_mon    (bus.fe_rx_mon),
    .tx_data   (bus.fe_tx_data),
    .cmp_offset(bus.fe_cmp_offset),
    .mon_phase (bus.fe_mon_phase),
    .mon_offset(bus.fe_mon_offset),
    .wire_eq   (bus.fe_wire_eq),
    .wire_skew (bus.fe_wire_skew)
  );

  // clocks, the core period from the plusargs
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.888;
    bus.clk_core = 1'b0;
    forever #(core_period_ns / 2.0) bus.clk_core = ~bus.clk_core;
  end

  initial begin
    bus.clk_apb = 1'b0;
    #1.37;
    forever #(APB_PERIOD_NS / 2.0) bus.clk_apb = ~bus.clk_apb;
  end

  always @(posedge bus.clk_core)
    core_edge = core_edge + 1;

  // +trace_apb prints the APB port at every falling edge of clk_apb
  bit trace_apb;
  real trace_until;

  initial begin
    trace_apb = $test$plusargs("trace_apb");
    if (!$value$plusargs("trace_until_ns=%f", trace_until))
      trace_until = 40000.0;
  end

  // apb_pready is a registered answer, so it is judged against the bus that the
  // slave saw at the edge that launched it; the master samples it at the next edge
  logic apb_reset_seen;
  logic apb_select_seen;

  always @(posedge bus.clk_apb) begin
    if (apb_monitor_enable && bus.apb_pready === 1'b1 && bus.rst_apb_n === 1'b1
        && !(bus.apb_psel === 1'b1 && bus.apb_penable === 1'b1))
      fail("apb_pready is high at an edge outside an access phase");
    apb_reset_seen <= !bus.rst_apb_n;
    apb_select_seen <= bus.apb_psel === 1'b1;
  end

  always @(negedge bus.clk_apb) begin
    if (trace_apb && $realtime < trace_until)
      $display("apb %0t rst %b sel %b en %b wr %b addr %h ready %b err %b rdata %h", $realtime,
               bus.rst_apb_n, bus.apb_psel, bus.apb_penable, bus.apb_pwrite, bus.apb_paddr,
               bus.apb_pready, bus.apb_pslverr, bus.apb_prdata);
    if (apb_monitor_enable && bus.apb_pready === 1'b1) begin
      if (apb_reset_seen !== 1'b0)
        fail("apb_pready rose after an edge at which rst_apb_n is low");
      else if (apb_select_seen !== 1'b1)
        fail("apb_pready rose after an edge at which no access was selected");
    end
  end

  // watchdog, in simulated time
  initial begin
    real limit_us;
    string name;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 150.0;
      if ($value$plusargs("test=%s", name) && name == "workload")
        limit_us = 250.0;
      if ($test$plusargs("long"))
        limit_us = 1000.0;
    end
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog, the run passed %0.0f us", limit_us);
    $finish;
  end

  initial begin
    core_edge = 0;
    error_count = 0;
    tx_mismatches = 0;
    bus.rst_core_n = 1'b0;
    bus.rst_apb_n = 1'b0;
    bus.ad_train_start = 1'b0;
    bus.apb_psel = 1'b0;
    bus.apb_penable = 1'b0;
    bus.apb_pwrite = 1'b0;
    bus.apb_paddr = '0;
    bus.apb_pwdata = '0;
    bus.scan_en = 1'b0;
    bus.scan_in = '0;
    tx_check_enable = 1'b0;
    score_abort = 1'b0;
    apb_monitor_enable = 1'b0;
    prbs_start_edge = 0;

    env = new(bus);
    env.run();

    if (tx_mismatches > 0)
      $display("fe_tx_data: %0d word mismatches", tx_mismatches);
    $display("test %s: %0d errors, %0d core cycles, %0.1f us", env.test_name, error_count, core_edge, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
