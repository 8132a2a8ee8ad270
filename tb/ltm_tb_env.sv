package ltm_tb_env_pkg;

  import ltm_pkg::*;
  import ltm_tb_pkg::*;

  class ltm_tb_env;

    localparam int APB_TIMEOUT = 300;

    // tile register shadows
    int shadow [TILES][256];
    map_model maps;
    string test_name;
    virtual ltm_tb_if bus;
    int apb_gap;
    int irq_enable;
    code_event training_changes [TILES][$];
    longint setup_clock_edge;
    real core_period_ns;
    int absorb_trials;

    function int port_cmp_offset(int t, int k);
      return int'(bus.fe_cmp_offset[COMPARATORS * 6 * t + 6 * k +: 6]);
    endfunction

    function int port_cmp_phase(int t, int k);
      return int'(bus.fe_cmp_phase[COMPARATORS * 5 * t + 5 * k +: 5]);
    endfunction

    function int port_mon_phase(int t, int k);
      return int'(bus.fe_mon_phase[COMPARATORS * 5 * t + 5 * k +: 5]);
    endfunction

    function int port_mon_offset(int t, int k);
      return int'(bus.fe_mon_offset[COMPARATORS * 4 * t + 4 * k +: 4]);
    endfunction

    function int port_wire_eq(int t, int w);
      return int'(bus.fe_wire_eq[WIRES * 4 * t + 4 * w +: 4]);
    endfunction

    function int port_wire_skew(int t, int w);
      return int'(bus.fe_wire_skew[WIRES * 5 * t + 5 * w +: 5]);
    endfunction

    function int port_setting(int t, int register);
      int index;
      index = register & 7;
      case (register & 8'hf8)
        REG_CMP_OFFSET: return port_cmp_offset(t, index);
        REG_CMP_PHASE: return port_cmp_phase(t, index);
        REG_MON_PHASE: return port_mon_phase(t, index);
        REG_MON_OFFSET: return port_mon_offset(t, index);
        REG_WIRE_EQ: return port_wire_eq(t, index);
        default: return port_wire_skew(t, index);
      endcase
    endfunction

    function bit is_setting(int register);
      int group;
      group = register & 8'hf8;
      if (group == REG_WIRE_EQ || group == REG_WIRE_SKEW)
        return (register & 7) < WIRES;
      if (group == REG_CMP_OFFSET || group == REG_CMP_PHASE || group == REG_MON_PHASE || group == REG_MON_OFFSET)
        return (register & 7) < COMPARATORS;
      return 1'b0;
    endfunction

    function void shadow_reset();
      for (int t = 0; t < TILES; t++) begin
        for (int a = 0; a < 256; a++)
          shadow[t][a] = register_width(a) > 0 ? register_reset(a) : 0;
        shadow_sync(t);
      end
    endfunction

    function void shadow_sync(int t);
      shadow_settle[t] = shadow[t][REG_SETTLE];
      shadow_length[t] = shadow[t][REG_LENGTH_LOW] + (shadow[t][REG_LENGTH_HIGH] << 16);
      shadow_shift[t] = shadow[t][REG_SHIFT];
      for (int k = 0; k < COMPARATORS; k++)
        shadow_rotation[t][k] = shadow[t][REG_ROTATION + k];
    endfunction

    // the dwells write their point into the monitor registers
    function void shadow_adopt_points();
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < COMPARATORS; k++) begin
          shadow[t][REG_MON_PHASE + k] = port_mon_phase(t, k);
          shadow[t][REG_MON_OFFSET + k] = port_mon_offset(t, k);
        end
    endfunction

    function void check_setting_ports(string where);
      int mismatches;
      mismatches = 0;
      for (int t = 0; t < TILES; t++)
        for (int a = 0; a < 8'h30; a++)
          if (is_setting(a) && port_setting(t, a) != shadow[t][a]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("%s: tile %0d register 0x%02h shows %0d at its fe_ port, expected %0d",
                             where, t, a, port_setting(t, a), shadow[t][a]));
          end
    endfunction

    function string access_kind(bit write);
      if (write)
        return "write";
      return "read";
    endfunction

    // apb master
    task apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                      input bit immediate, output logic [31:0] read_data, output bit error,
                      output bit cut);
      int waited;
      read_data = '0;
      error = 1'b0;
      cut = 1'b0;
      if (!immediate)
        repeat (1 + apb_gap) @(negedge bus.clk_apb);
      bus.apb_psel = 1'b1;
      bus.apb_penable = 1'b0;
      bus.apb_pwrite = write;
      bus.apb_paddr = address;
      bus.apb_pwdata = write ? data : 32'h0;
      @(posedge bus.clk_apb);
      setup_clock_edge = core_edge;
      @(negedge bus.clk_apb);
      bus.apb_penable = 1'b1;
      waited = 0;
      forever begin
        if (bus.rst_apb_n !== 1'b1) begin
          cut = 1'b1;
          break;
        end
        if (bus.apb_pready === 1'b1) begin
          read_data = bus.apb_prdata;
          error = bus.apb_pslverr;
          @(negedge bus.clk_apb);
          if (bus.apb_pready !== 1'b0 && bus.rst_apb_n === 1'b1)
            fail($sformatf("apb_pready stayed high for a second cycle after the access to 0x%04h", address));
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB %s of 0x%04h got no apb_pready in %0d cycles",
                         access_kind(write), address, APB_TIMEOUT));
          cut = 1'b1;
          break;
        end
        @(negedge bus.clk_apb);
      end
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
    endtask

    task apb_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bit cut;
      apb_transfer(1'b1, address, data, 1'b0, unused, error, cut);
      if (error)
        fail($sformatf("APB write of 0x%04h refused", address));
    endtask

    task apb_read(logic [15:0] address, output logic [31:0] data);
      bit error;
      bit cut;
      apb_transfer(1'b0, address, 32'h0, 1'b0, data, error, cut);
      if (error)
        fail($sformatf("APB read of 0x%04h refused", address));
    endtask

    task apb_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h under mask 0x%08h",
                       what, data, address, expected, mask));
    endtask

    task apb_expect_refused(bit write, logic [15:0] address, string what);
      logic [31:0] data;
      bit error;
      bit cut;
      apb_transfer(write, address, 32'hffff_ffff, 1'b0, data, error, cut);
      if (!error)
        fail($sformatf("%s: %s of 0x%04h was not refused", what, access_kind(write), address));
    endtask

    // tile registers through the APB map
    task tile_write(int t, int register, int value);
      apb_write(tile_address(t, register), 32'(value));
      if (register_width(register) > 0 && !is_read_only(register))
        shadow[t][register] = value & ((1 << register_width(register)) - 1);
      shadow_sync(t);
    endtask

    task broadcast_write(int register, int value);
      apb_write(broadcast_address(register), 32'(value));
      for (int t = 0; t < TILES; t++) begin
        if (register_width(register) > 0 && !is_read_only(register))
          shadow[t][register] = value & ((1 << register_width(register)) - 1);
        shadow_sync(t);
      end
    endtask

    task read_status(output logic [31:0] status);
      apb_read(CSR_STATUS, status);
    endtask

    task wait_core_ready(string where);
      logic [31:0] status;
      bit error;
      bit cut;
      for (int attempt = 0; attempt < 200; attempt++) begin
        apb_transfer(1'b0, CSR_STATUS, 32'h0, 1'b0, status, error, cut);
        if (!error && !cut && status[5])
          return;
      end
      fail($sformatf("%s: STATUS.core_ready never read as 1", where));
    endtask

    task wait_core_cycles(int cycles);
      repeat (cycles) @(negedge bus.clk_core);
    endtask

    task wait_busy(bit level, int limit, string where);
      int waited;
      waited = 0;
      while (bus.ad_busy !== level) begin
        @(negedge bus.clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: ad_busy did not go %0d within %0d cycles", where, level, limit));
          return;
        end
      end
    endtask

    // start a command and wait until it is done, with some cycles after for the last merges
    task run_command(logic [31:0] command, int limit, string where);
      apb_write(CSR_CTRL, command);
      wait_busy(1'b1, 400, where);
      wait_busy(1'b0, limit, where);
      wait_core_cycles(100);
    endtask

    task clear_maps();
      run_command(CTRL_CLEAR, 20000, "clear maps");
      maps.clear();
    endtask

    // resets, driven away from the clock edges that sample them
    task core_reset(int cycles, bit check_latency);
      longint first_low;
      longint first_high;
      int held [TILES][8'h30];
      int expected;
      for (int t = 0; t < TILES; t++)
        for (int a = 0; a < 8'h30; a++)
          held[t][a] = is_setting(a) ? port_setting(t, a) : 0;
      for (int t = 0; t < TILES; t++)
        score_armed[t] = 1'b0;
      @(negedge bus.clk_core);
      bus.rst_core_n = 1'b0;
      tx_check_enable = 1'b0;
      score_abort = 1'b1;
      first_low = core_edge + 1;
      while (core_edge < first_low + cycles - 1 || (check_latency && core_edge < first_low + 6)) begin
        @(negedge bus.clk_core);
        if (check_latency && (core_edge == first_low + 5 || core_edge == first_low + 6)) begin
          for (int t = 0; t < TILES; t++)
            for (int a = 0; a < 8'h30; a++) begin
              if (!is_setting(a))
                continue;
              expected = core_edge == first_low + 5 ? held[t][a] : register_reset(a);
              if (port_setting(t, a) != expected)
                fail($sformatf("reset latency: tile %0d register 0x%02h shows %0d after the %0d-th edge of rst_core_n low, expected %0d",
                               t, a, port_setting(t, a), core_edge - first_low + 1, expected));
            end
        end
      end
      bus.rst_core_n = 1'b1;
      first_high = core_edge + 1;
      prbs_start_edge = first_high + 6;
      tx_check_enable = 1'b1;
      score_abort = 1'b0;
      shadow_reset();
      for (int t = 0; t < TILES; t++)
        score_mode[t] = 1'b0;
    endtask

    task apb_reset(int cycles);
      @(negedge bus.clk_apb);
      bus.rst_apb_n = 1'b0;
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
      repeat (cycles) @(negedge bus.clk_apb);
      bus.rst_apb_n = 1'b1;
    endtask

    // front-end settings
    task front_end_default(int behaviour);
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < COMPARATORS; k++) begin
          fe_behaviour[t][k] = behaviour;
          fe_delay[t][k] = 2;
          fe_bit_skew[t][k] = 0;
          fe_stuck[t][k] = STUCK_NONE;
          fe_errors[t][k] = ERRORS_NONE;
          fe_skew_target[t][k] = 2 * register_reset(REG_WIRE_SKEW);
          fe_eq_target[t][k] = 2 * register_reset(REG_WIRE_EQ);
          fe_offset_target[t][k] = 2 * register_reset(REG_CMP_OFFSET);
          fe_wobble[t][k] = 1'b0;
          fe_wobble_low[t][k] = 0;
          fe_wobble_high[t][k] = 0;
          fe_eye_level[t][k] = 1;
        end
    endtask

    // spread of front-end delays and bit skews that the aligner must follow
    task front_end_spread();
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < COMPARATORS; k++) begin
          fe_delay[t][k] = 1 + (t + 2 * k) % 4;
          fe_bit_skew[t][k] = (7 * t + 11 * k) % 32;
        end
    endtask

    // dwell records
    task wait_dwells(int count, int limit, string where);
      int waited;
      waited = 0;
      while (dwell_queue.size() < count) begin
        @(negedge bus.clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d dwell records seen, %0d expected", where, dwell_queue.size(), count));
          return;
        end
      end
    endtask

    function void merge_record(dwell_record record);
      for (int k = 0; k < COMPARATORS; k++)
        maps.merge(record.tile, k, record.phase, record.offset, record.merge_count[k]);
    endfunction

    task check_map_word(int b, int w, string where);
      logic [31:0] data;
      for (int h = 0; h < 2; h++) begin
        apb_read(map_address(b, w, h), data);
        if (maps.known[b][w] && data !== maps.contents[b][w][32 * h +: 32])
          fail($sformatf("%s: map bank %0d word %0d half %0d reads 0x%08h, the model holds 0x%08h",
                         where, b, w, h, data, maps.contents[b][w][32 * h +: 32]));
      end
    endtask

    // bit-error registers against the latest dwell that the scoreboard closed; a
    // core reset clears both
    task check_error_registers(int t, bit [COMPARATORS-1:0] which, string where);
      logic [31:0] data;
      int expected;
      for (int k = 0; k < COMPARATORS; k++) begin
        if (!which[k])
          continue;
        expected = last_dwell[t] == null ? 0 : last_dwell[t].error_snapshot[k];
        apb_read(tile_address(t, REG_ERRORS + k), data);
        if (data !== 32'(expected))
          fail($sformatf("%s: tile %0d comparator %0d bit errors read %0d, the model counts %0d",
                         where, t, k, data, expected));
      end
    endtask

    task arm(bit mode);
      dwell_queue.delete();
      for (int t = 0; t < TILES; t++) begin
        score_armed[t] = 1'b1;
        score_mode[t] = mode;
      end
    endtask

    task disarm();
      for (int t = 0; t < TILES; t++)
        score_armed[t] = 1'b0;
    endtask

    task single_dwell(int phase, int offset, int limit, string where);
      apb_write(CSR_POINT, 32'(phase | (offset << 8)));
      run_command(CTRL_SINGLE, limit, where);
    endtask

    // sweep order: phase 0 to 31, offset 0 to 15 within each phase
    task collect_sweep(int points, string where);
      int index [TILES];
      dwell_record record;
      longint class_total [TILES][COMPARATORS][P];
      for (int t = 0; t < TILES; t++) begin
        index[t] = 0;
        for (int k = 0; k < COMPARATORS; k++)
          for (int c = 0; c < P; c++)
            class_total[t][k][c] = 0;
      end
      while (dwell_queue.size() > 0) begin
        record = dwell_queue.pop_front();
        if (record.phase != index[record.tile] / 16 || record.offset != index[record.tile] % 16)
          fail($sformatf("%s: tile %0d dwell %0d ran at phase %0d offset %0d, expected phase %0d offset %0d",
                         where, record.tile, index[record.tile], record.phase, record.offset,
                         index[record.tile] / 16, index[record.tile] % 16));
        index[record.tile]++;
        merge_record(record);
        for (int k = 0; k < COMPARATORS; k++)
          for (int c = 0; c < P; c++)
            class_total[record.tile][k][c] += record.counts[k][c];
      end
      for (int t = 0; t < TILES; t++) begin
        if (index[t] != points)
          fail($sformatf("%s: tile %0d ran %0d dwells, expected %0d", where, t, index[t], points));
        for (int k = 0; k < COMPARATORS; k++)
          for (int c = 0; c < P; c++)
            if (class_total[t][k][c] == 0)
              fail($sformatf("%s: tile %0d comparator %0d counted nothing in class %0d", where, t, k, c));
      end
    endtask

    task check_map_sample(int words_per_bank, string where);
      for (int b = 0; b < BANKS; b++)
        for (int j = 0; j < words_per_bank; j++)
          check_map_word(b, (37 * j + 11 * b + 5) % 256, where);
    endtask

    task visible_start_point();
      for (int k = 0; k < COMPARATORS; k++)
        broadcast_write(REG_MON_OFFSET + k, 5);
    endtask

    task test_workload();
      logic [31:0] dwells_before;
      logic [31:0] dwells_after;
      logic [31:0] status;
      logic [31:0] absorb;
      longint start_ns;
      longint end_ns;

      front_end_default(FE_EYE);
      front_end_spread();
      for (int k = 0; k < COMPARATORS; k++)
        broadcast_write(REG_ROTATION + k, (6 * k + 1) % 32);
      tile_write(3, REG_ROTATION + 2, 31);
      tile_write(6, REG_ROTATION + 4, 0);
      broadcast_write(REG_SETTLE, 4);
      clear_maps();
      visible_start_point();
      apb_write(CSR_DWELL_CFG, 32'h0);
      apb_write(CSR_IRQ_EN, 32'h2);
      irq_enable = 2;
      apb_read(CSR_DWELLS, dwells_before);

      arm(1'b0);
      start_ns = longint'($realtime);
      $display("FIGURE workload_start_ns %0d", start_ns);
      apb_write(CSR_CTRL, CTRL_SWEEP);
      wait_busy(1'b1, 400, "sweep");
      wait_busy(1'b0, 200000, "sweep");
      end_ns = longint'($realtime);
      $display("FIGURE workload_end_ns %0d", end_ns);
      wait_core_cycles(100);
      disarm();
      collect_sweep(512, "sweep");
      shadow_adopt_points();

      read_status(status);
      if (status[0] || !status[4])
        fail($sformatf("sweep: STATUS 0x%08h, expected busy 0 and sweep done 1", status));
      apb_expect(CSR_IRQ, 32'h2, 32'h2, "sweep done interrupt");
      if (bus.ad_irq !== 1'b1)
        fail("sweep: ad_irq is not raised by an enabled sweep-done interrupt");
      apb_write(CSR_IRQ, 32'h2);
      apb_expect(CSR_IRQ, 32'h0, 32'h2, "sweep done interrupt cleared");
      wait_core_cycles(20);
      if (bus.ad_irq !== 1'b0)
        fail("sweep: ad_irq stays high after the interrupt is cleared");
      apb_read(CSR_DWELLS, dwells_after);
      if (16'(dwells_after - dwells_before) != 16'(512))
        fail($sformatf("sweep: DWELLS went from %0d to %0d, expected 512 more", dwells_before[15:0], dwells_after[15:0]));

      apb_read(CSR_ABSORB, absorb);
      $display("FIGURE absorb_cycles %0d", absorb[7:0] + 3);
      // the last class count of a stream is beat 5P/2, so no dwell is absorbed sooner
      if (absorb[7:0] < COMPARATORS * P / 2 || absorb[7:0] + 3 > 96)
        fail($sformatf("sweep: ABSORB reads %0d, so a dwell is absorbed %0d cycles after its close",
                       absorb[7:0], absorb[7:0] + 3));

      check_map_sample(6, "sweep map");
      check_setting_ports("after the sweep");
      for (int t = 0; t < TILES; t++)
        check_error_registers(t, '1, "sweep, last dwell");
    endtask

    // training: start, follow the phases, then compare with the model
    task run_training(train_model model, bit use_port, string where, output int loop_cycles);
      logic [31:0] dwells_before;
      logic [31:0] dwells_after;
      logic [31:0] status;
      int last_phase;
      int waited;
      int limit;
      int beat;
      int fails;
      code_event observed;
      code_event expected;
      dwell_record record;
      code_event events [TILES][$];
      bit match;

      for (int t = 0; t < TILES; t++) begin
        int skew_now [WIRES];
        int eq_now [WIRES];
        int offset_now [COMPARATORS];
        for (int w = 0; w < WIRES; w++) begin
          skew_now[w] = port_wire_skew(t, w);
          eq_now[w] = port_wire_eq(t, w);
        end
        for (int k = 0; k < COMPARATORS; k++)
          offset_now[k] = port_cmp_offset(t, k);
        model.load(t, skew_now, eq_now, offset_now);
      end
      model.run();
      $display("%s: the model expects %0d, %0d and %0d dwells in the three phases, fail flags %b",
               where, model.phase_dwells[0], model.phase_dwells[1], model.phase_dwells[2],
               {model.fail[7], model.fail[6], model.fail[5], model.fail[4],
                model.fail[3], model.fail[2], model.fail[1], model.fail[0]});

      apb_read(CSR_DWELLS, dwells_before);
      arm(1'b0);
      code_queue.delete();
      if (use_port) begin
        @(negedge bus.clk_core);
        bus.ad_train_start = 1'b1;
        wait_core_cycles(4);
        bus.ad_train_start = 1'b0;
      end else
        apb_write(CSR_CTRL, CTRL_TRAIN);
      wait_busy(1'b1, 400, where);
      wait_core_cycles(2);
      if (bus.ad_done !== 1'b0)
        fail($sformatf("%s: ad_done is not cleared when training starts", where));

      limit = (model.total_dwells + 8) * (model.length + 200);
      last_phase = 0;
      waited = 0;
      while (bus.ad_busy === 1'b1 && waited < limit) begin
        wait_core_cycles(400);
        waited += 400;
        read_status(status);
        if (status[0] && int'(status[3:2]) < last_phase)
          fail($sformatf("%s: STATUS training phase went back from %0d to %0d", where, last_phase, status[3:2]));
        if (status[0])
          last_phase = int'(status[3:2]);
      end
      wait_busy(1'b0, limit, where);
      wait_core_cycles(50);
      disarm();
      shadow_adopt_points();

      // step beats, as the codes at the front-end ports show them
      while (code_queue.size() > 0) begin
        observed = code_queue.pop_front();
        events[observed.tile].push_back(observed);
      end
      for (int t = 0; t < TILES; t++)
        training_changes[t] = events[t];
      for (int t = 0; t < TILES; t++) begin
        if (events[t].size() != model.beats[t].size())
          fail($sformatf("%s: tile %0d shows %0d code changes, the model %0d step beats",
                         where, t, events[t].size(), model.beats[t].size()));
        beat = events[t].size() < model.beats[t].size() ? events[t].size() : model.beats[t].size();
        for (int i = 0; i < beat; i++) begin
          observed = events[t][i];
          expected = model.beats[t][i];
          match = observed.groups == expected.groups;
          for (int w = 0; w < WIRES; w++)
            match = match && observed.skew[w] == expected.skew[w] && observed.eq[w] == expected.eq[w];
          for (int k = 0; k < COMPARATORS; k++)
            match = match && observed.offset[k] == expected.offset[k];
          if (!match) begin
            fail($sformatf("%s: tile %0d change %0d at edge %0d: groups %b skew %p eq %p offset %p; expected groups %b skew %p eq %p offset %p",
                           where, t, i, observed.edge_number, observed.groups, observed.skew, observed.eq, observed.offset,
                           expected.groups, expected.skew, expected.eq, expected.offset));
            break;
          end
        end
        for (int w = 0; w < WIRES; w++) begin
          shadow[t][REG_WIRE_SKEW + w] = port_wire_skew(t, w);
          shadow[t][REG_WIRE_EQ + w] = port_wire_eq(t, w);
          if (port_wire_skew(t, w) != model.skew[t][w] || port_wire_eq(t, w) != model.eq[t][w])
            fail($sformatf("%s: tile %0d wire %0d ends at skew %0d eq %0d, the model at skew %0d eq %0d",
                           where, t, w, port_wire_skew(t, w), port_wire_eq(t, w), model.skew[t][w], model.eq[t][w]));
        end
        for (int k = 0; k < COMPARATORS; k++) begin
          shadow[t][REG_CMP_OFFSET + k] = port_cmp_offset(t, k);
          if (port_cmp_offset(t, k) != model.offset[t][k])
            fail($sformatf("%s: tile %0d comparator %0d ends at offset %0d, the model at %0d",
                           where, t, k, port_cmp_offset(t, k), model.offset[t][k]));
        end
      end

      // settings loop, from dwells whose start the monitor ports show
      loop_cycles = 0;
      while (dwell_queue.size() > 0) begin
        record = dwell_queue.pop_front();
        foreach (events[record.tile][i]) begin
          observed = events[record.tile][i];
          if (observed.edge_number > record.close_edge && observed.edge_number <= record.close_edge + 12) begin
            if (observed.edge_number - record.close_edge > loop_cycles)
              loop_cycles = int'(observed.edge_number - record.close_edge);
            if (observed.edge_number - record.close_edge > 8)
              fail($sformatf("%s: tile %0d took %0d cycles from the close at edge %0d to its new code, the Specification (Settings loop) gives 8",
                             where, record.tile, observed.edge_number - record.close_edge, record.close_edge));
            break;
          end
        end
      end

      apb_read(CSR_DWELLS, dwells_after);
      if (16'(dwells_after - dwells_before) != 16'(model.total_dwells))
        fail($sformatf("%s: %0d dwells ran, the model expects %0d", where,
                       16'(dwells_after - dwells_before), model.total_dwells));
      read_status(status);
      fails = 0;
      for (int t = 0; t < TILES; t++)
        if (model.fail[t])
          fails |= 1 << t;
      if (!status[1] || status[0])
        fail($sformatf("%s: STATUS 0x%08h after training, expected done and not busy", where, status));
      if (int'(status[15:8]) != fails)
        fail($sformatf("%s: STATUS fail flags %b, expected %b", where, status[15:8], 8'(fails)));
      if (bus.ad_done !== 1'b1)
        fail($sformatf("%s: ad_done is low after training", where));
      if (bus.ad_fail !== 8'(fails))
        fail($sformatf("%s: ad_fail is %b, expected %b", where, bus.ad_fail, 8'(fails)));
      apb_expect(CSR_IRQ, 32'h1, 32'h1, {where, ": training done interrupt"});
      if (bus.ad_irq !== irq_enable[0])
        fail($sformatf("%s: ad_irq is %b with the training interrupt pending and IRQ_EN 0x%0h",
                       where, bus.ad_irq, irq_enable));
      apb_write(CSR_IRQ, 32'h1);
    endtask

    // an offset moves only from its start towards the eye centre and ends there
    function void check_offset_path(int t, int k, int start, int centre, string what);
      int low;
      int high;
      int previous;
      low = start < centre ? start : centre;
      high = start < centre ? centre : start;
      previous = start;
      foreach (training_changes[t][i]) begin
        if (training_changes[t][i].offset[k] == previous)
          continue;
        if (training_changes[t][i].offset[k] < low || training_changes[t][i].offset[k] > high)
          fail($sformatf("offset training, %s: tile %0d comparator %0d stepped from %0d to %0d at edge %0d, away from the centre %0d",
                         what, t, k, previous, training_changes[t][i].offset[k], training_changes[t][i].edge_number, centre));
        previous = training_changes[t][i].offset[k];
      end
      if (port_cmp_offset(t, k) != centre)
        fail($sformatf("offset training, %s: tile %0d comparator %0d ends at offset %0d, the eye centre is %0d",
                       what, t, k, port_cmp_offset(t, k), centre));
    endfunction

    // targets in half steps, so that an odd target makes a code alternate;
    // skew targets stay whole because a skew error hides the equalization error
    task test_train();
      train_model model;
      int loop_cycles;
      int loop_again;

      front_end_default(FE_RULES);
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < COMPARATORS; k++) begin
          fe_skew_target[t][k] = 32 + 2 * ((5 * t + 3 * k) % 7) - 6;
          fe_eq_target[t][k] = 14 + (3 * t + 7 * k) % 11 - 5;
          fe_offset_target[t][k] = 64 + (7 * t + k) % 15 - 7;
        end
      for (int w = 0; w < WIRES; w++)
        broadcast_write(REG_WIRE_EQ + w, 7);
      broadcast_write(REG_WIRE_SKEW + 5, 20);
      broadcast_write(REG_WIRE_EQ + 5, 3);

      // tile 0: a data threshold above the eye centre, one below it, and a clean eye
      fe_offset_target[0][0] = 50;
      fe_offset_target[0][1] = 78;
      fe_behaviour[0][2] = FE_CLEAN;

      apb_write(CSR_TRAIN_POINT, 32'h0000_0003);
      apb_write(CSR_IRQ_EN, 32'h1);
      irq_enable = 1;

      model = new();
      run_training(model, 1'b0, "training", loop_cycles);
      check_offset_path(0, 0, 32, 25, "threshold above the eye centre");
      check_offset_path(0, 1, 32, 39, "threshold below the eye centre");
      check_offset_path(0, 2, 32, 32, "clean eye");
      $display("FIGURE settings_loop_cycles %0d", loop_cycles);
      if (loop_cycles == 0)
        fail("training: no step was seen after a dwell whose start the ports show");
      if (bus.ad_irq !== 1'b0)
        fail("training: ad_irq stays high after the interrupt is cleared");

      // again from the trained codes, from the adapter port, with other settle and mirror counts
      apb_write(CSR_TRAIN_CFG, 32'h0040_0302);
      model = new();
      model.settle_count = 2;
      model.mirror = 3;
      run_training(model, 1'b1, "training again", loop_again);
      check_setting_ports("after training");

      // long dwells and the widest mirror put each offset total past 2^14, so every
      // bit of the previous dwell's total takes part in D_off
      broadcast_write(REG_LENGTH_LOW, 1200);
      apb_write(CSR_TRAIN_CFG, 32'h0040_0702);
      model = new();
      model.settle_count = 2;
      model.mirror = 7;
      model.length = 1200;
      run_training(model, 1'b0, "training with long dwells", loop_again);
      check_setting_ports("after training with long dwells");
    endtask

    task test_train_limits();
      train_model model;
      int loop_cycles;
      logic [31:0] status;

      // a clean eye gives only holds
      front_end_default(FE_CLEAN);
      apb_write(CSR_TRAIN_POINT, 32'h0000_0007);
      model = new();
      run_training(model, 1'b1, "clean eye", loop_cycles);

      // codes at their limits, a tile that never settles, stuck and failing comparators
      front_end_default(FE_RULES);
      apb_write(CSR_TRAIN_CFG, 32'h0010_0403);
      tile_write(0, REG_WIRE_SKEW + 1, 28);
      tile_write(0, REG_WIRE_EQ + 1, 8);
      fe_skew_target[0][1] = 80;
      tile_write(1, REG_WIRE_EQ + 2, 3);
      fe_eq_target[1][2] = -4;
      tile_write(2, REG_CMP_OFFSET + 0, 60);
      fe_offset_target[2][0] = 140;
      tile_write(2, REG_CMP_OFFSET + 3, 2);
      fe_offset_target[2][3] = -10;
      fe_wobble[3][2] = 1'b1;
      fe_wobble_low[3][2] = 26;
      fe_wobble_high[3][2] = 38;
      fe_skew_target[3][2] = 38;
      tile_write(3, REG_WIRE_EQ + 2, 10);
      fe_eq_target[3][2] = 20;
      fe_stuck[4][0] = STUCK_LOW;
      fe_stuck[5][3] = STUCK_HIGH;
      tile_write(7, REG_RESEED, 1023);
      fe_errors[6][1] = ERRORS_HEAVY;
      fe_errors[7][4] = ERRORS_HEAVY;
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < COMPARATORS; k++) begin
          if (fe_skew_target[t][k] == 32 && !fe_wobble[t][k])
            fe_skew_target[t][k] = 32 + 2 * ((t + k) % 3) - 2;
          if (fe_offset_target[t][k] == 64)
            fe_offset_target[t][k] = 64 + 2 * ((2 * t + k) % 3) - 2;
          if (fe_eq_target[t][k] == 0)
            fe_eq_target[t][k] = (t + 2 * k) % 4;
        end
      wait_core_cycles(200);
      apb_write(CSR_TRAIN_POINT, 32'h0000_0009);
      model = new();
      model.settle_count = 3;
      model.ceiling = 16;
      for (int t = 0; t < TILES; t++)
        model.reseed[t] = shadow[t][REG_RESEED];
      run_training(model, 1'b0, "limits", loop_cycles);

      // checkers of the stuck comparators never lock, and their unlocked checkers alone fail tiles 4 and 5
      apb_read(tile_address(4, REG_STATUS), status);
      if (status[0])
        fail("limits: tile 4 reports comparator 0 locked while it is stuck at 0");
      apb_read(tile_address(5, REG_STATUS), status);
      if (status[3])
        fail("limits: tile 5 reports comparator 3 locked while it is stuck at 1");
      if (bus.ad_fail[4] !== 1'b1 || bus.ad_fail[5] !== 1'b1)
        fail($sformatf("limits: ad_fail is %b, the stuck comparators must fail tiles 4 and 5", bus.ad_fail));
      check_error_registers(4, '1, "limits, last offset dwell");
      check_error_registers(5, '1, "limits, last offset dwell");
      apb_read(tile_address(0, REG_STATUS), status);
      if (status[4:0] != 5'h1f)
        fail($sformatf("limits: tile 0 reports locked checkers %b, expected all", status[4:0]));

      // every code of every tile moves to a limit in each phase, and to its top and
      // its bottom limit in some phase; a skew code held off its target makes its
      // equalization step up
      front_end_default(FE_RULES);
      for (int t = 0; t < TILES; t++)
        for (int w = 0; w < COMPARATORS; w++) begin
          tile_write(t, REG_WIRE_EQ + w, 13);
          if ((t + w) % 2 == 0) begin
            tile_write(t, REG_WIRE_SKEW + w, 29);
            fe_skew_target[t][w] = 80;
            tile_write(t, REG_CMP_OFFSET + w, 2);
            fe_offset_target[t][w] = -10;
          end else begin
            tile_write(t, REG_WIRE_SKEW + w, 2);
            fe_skew_target[t][w] = -10;
            tile_write(t, REG_CMP_OFFSET + w, 61);
            fe_offset_target[t][w] = 140;
          end
        end
      model = new();
      model.settle_count = 3;
      model.ceiling = 16;
      for (int t = 0; t < TILES; t++)
        model.reseed[t] = shadow[t][REG_RESEED];
      run_training(model, 1'b0, "limits of every code", loop_cycles);
      for (int t = 0; t < TILES; t++)
        for (int w = 0; w < COMPARATORS; w++)
          if (port_wire_skew(t, w) != ((t + w) % 2 == 0 ? 31 : 0) || port_wire_eq(t, w) != 15
              || port_cmp_offset(t, w) != ((t + w) % 2 == 0 ? 0 : 63))
            fail($sformatf("limits of every code: tile %0d code %0d ends at skew %0d eq %0d offset %0d, not at its limits",
                           t, w, port_wire_skew(t, w), port_wire_eq(t, w), port_cmp_offset(t, w)));
    endtask

    task test_walk();
      logic [31:0] dwells_before;
      logic [31:0] dwells_after;
      logic [31:0] status;
      dwell_record record;
      int points [4][2];
      int count;

      front_end_default(FE_EYE);
      front_end_spread();
      for (int k = 0; k < COMPARATORS; k++)
        broadcast_write(REG_ROTATION + k, (5 * k + 3) % 32);
      tile_write(5, REG_ROTATION + 1, 17);
      clear_maps();
      visible_start_point();
      apb_read(CSR_DWELLS, dwells_before);

      points = '{'{5, 3}, '{6, 12}, '{7, 0}, '{8, 1}};
      apb_write(CSR_DWELL_CFG, 32'h1);
      arm(1'b1);
      for (int i = 0; i < 4; i++) begin
        if (i == 1) begin
          broadcast_write(REG_LENGTH_LOW, 200);
          broadcast_write(REG_SETTLE, 0);
        end
        if (i == 2) begin
          broadcast_write(REG_SHIFT, 1);
          broadcast_write(REG_SETTLE, 40);
          tile_write(2, REG_LENGTH_LOW, 60);
        end
        if (i == 3) begin
          apb_write(CSR_DWELL_CFG, 32'h0);
          for (int t = 0; t < TILES; t++)
            score_mode[t] = 1'b0;
        end
        single_dwell(points[i][0], points[i][1], 20000, "walk dwell");
        count = dwell_queue.size();
        if (count != TILES)
          fail($sformatf("walk: dwell %0d gave %0d records, expected %0d", i, count, TILES));
        while (dwell_queue.size() > 0) begin
          record = dwell_queue.pop_front();
          if (record.phase != points[i][0] || record.offset != points[i][1])
            fail($sformatf("walk: tile %0d dwelt at phase %0d offset %0d, expected %0d %0d",
                           record.tile, record.phase, record.offset, points[i][0], points[i][1]));
          merge_record(record);
        end
        if (i == 0) begin
          apb_read(tile_address(1, REG_STATUS), status);
          if (status[4:0] != 5'h1f)
            fail($sformatf("walk: tile 1 checkers locked %b after a walk dwell, expected all", status[4:0]));
        end
      end
      disarm();
      shadow_adopt_points();
      apb_read(CSR_DWELLS, dwells_after);
      if (16'(dwells_after - dwells_before) != 16'(4))
        fail($sformatf("walk: DWELLS went from %0d to %0d, expected 4 more", dwells_before[15:0], dwells_after[15:0]));
      for (int i = 0; i < 4; i++)
        for (int b = 0; b < BANKS; b++)
          check_map_word(b, word_of(2 * (b / 5) + (i + b) % 2, points[i][0], points[i][1]), "walk map");
    endtask

    task saturation_dwell(int phase, int offset, int limit, string where);
      dwell_record record;
      single_dwell(phase, offset, limit, where);
      if (dwell_queue.size() != TILES)
        fail($sformatf("%s: %0d records, expected %0d", where, dwell_queue.size(), TILES));
      check_error_registers(0, '1, where);
      check_error_registers(1, '1, where);
      while (dwell_queue.size() > 0) begin
        record = dwell_queue.pop_front();
        merge_record(record);
      end
      for (int b = 0; b < BANKS; b += 3)
        check_map_word(b, word_of(2 * (b / 5), phase, offset), where);
    endtask

    // data slicers stuck at 0 put every bit in class 0, the others spread over the classes
    task test_saturate();
      longint long_length;

      front_end_default(FE_INVERT);
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < COMPARATORS; k++)
          if ((t + k) % 2 == 0)
            fe_stuck[t][k] = STUCK_LOW;
      clear_maps();
      visible_start_point();
      arm(1'b0);

      // one class or the class sum past 16 bits
      broadcast_write(REG_LENGTH_LOW, 2100);
      saturation_dwell(1, 1, 40000, "16-bit saturation");

      // result shifts bring them back
      broadcast_write(REG_SHIFT, 2);
      saturation_dwell(1, 2, 40000, "result shift 2");
      broadcast_write(REG_SHIFT, 3);
      saturation_dwell(1, 3, 40000, "result shift 3");

      // a map lane saturates
      broadcast_write(REG_LENGTH_LOW, 128);
      saturation_dwell(1, 1, 40000, "map lane saturation");

      // the shift comes before the 16-bit saturation
      broadcast_write(REG_SHIFT, 1);
      broadcast_write(REG_LENGTH_LOW, 4200);
      saturation_dwell(1, 4, 40000, "16-bit saturation after result shift 1");

      // a dwell longer than 2^16 cycles, its stuck lanes counted exactly
      broadcast_write(REG_SHIFT, 6);
      broadcast_write(REG_LENGTH_LOW, 16'h0064);
      broadcast_write(REG_LENGTH_HIGH, 1);
      saturation_dwell(1, 5, 80000, "dwell of 65,636 cycles");

      // the 24-bit counters saturate; 2^19 cycles at least, so not in the regular runs;
      // a shift of 9 tells 2^24 - 1 (32,767) from a wider counter (33,750)
      if ($test$plusargs("long")) begin
        long_length = 540000;
        broadcast_write(REG_SHIFT, 9);
        broadcast_write(REG_LENGTH_LOW, int'(long_length & 16'hffff));
        broadcast_write(REG_LENGTH_HIGH, int'(long_length >> 16));
        saturation_dwell(2, 5, 700000, "24-bit saturation");
      end
      disarm();
      shadow_adopt_points();
    endtask

    task test_errors();
      logic [31:0] status;

      front_end_default(FE_EYE);
      fe_errors[0][0] = ERRORS_SPARSE;
      fe_errors[0][1] = ERRORS_BURST;
      fe_stuck[0][2] = STUCK_LOW;
      fe_errors[0][3] = ERRORS_HEAVY;
      fe_errors[1][3] = ERRORS_HEAVY;
      fe_stuck[2][4] = STUCK_HIGH;
      fe_stuck[3][0] = STUCK_LOW;
      tile_write(1, REG_RESEED, 1023);
      wait_core_cycles(1000);
      for (int i = 0; i < 6; i++) begin
        apb_read(tile_address(2, REG_STATUS), status);
        if (status[4:0] != 5'h0f)
          fail($sformatf("errors: tile 2 locked %b with comparator 4 stuck at 1, expected 01111", status[4:0]));
        apb_read(tile_address(0, REG_STATUS), status);
        if (!status[0])
          fail("errors: comparator 0 with sparse errors lost lock");
        if (status[2])
          fail("errors: comparator 2 reports lock while stuck at 0");
        if (!status[4])
          fail("errors: clean comparator 4 is not locked");
        apb_read(tile_address(1, REG_STATUS), status);
        if (status[4:0] != 5'h1f)
          fail($sformatf("errors: tile 1 locked %b, expected all, heavy errors stay under a threshold of 1023", status[4:0]));
        wait_core_cycles(37);
      end

      // a threshold raised to its maximum stops the reseeding
      fe_errors[0][1] = ERRORS_NONE;
      tile_write(0, REG_RESEED, 1023);
      wait_core_cycles(300);
      for (int i = 0; i < 4; i++) begin
        apb_read(tile_address(0, REG_STATUS), status);
        if (status[4:0] != 5'b11011)
          fail($sformatf("errors: tile 0 locked %b with the threshold at 1023, expected 11011", status[4:0]));
      end

      // bit errors of one dwell; the heavy lanes may have locked to a seed with
      // errors in it, so their counts are not predicted
      arm(1'b0);
      single_dwell(2, 6, 20000, "errors dwell");
      disarm();
      shadow_adopt_points();
      check_error_registers(0, 5'b10111, "errors dwell");
      check_error_registers(1, 5'b10111, "errors dwell");
      for (int t = 2; t < TILES; t++)
        check_error_registers(t, '1, "errors dwell");
      if (last_dwell[0] == null || last_dwell[0].errors[0] == 0 || last_dwell[0].errors[2] != 32 * 128)
        fail("errors dwell: the model saw no sparse error or not every bit of the stuck lane");

      // the registers keep the last closed dwell while the next one counts
      broadcast_write(REG_LENGTH_LOW, 1000);
      arm(1'b0);
      apb_write(CSR_POINT, 32'h0000_0702);
      apb_write(CSR_CTRL, CTRL_SINGLE);
      wait_busy(1'b1, 400, "second errors dwell");
      wait_core_cycles(500);
      check_error_registers(0, 5'b00100, "while the next dwell counts");
      check_error_registers(2, 5'b10000, "while the next dwell counts");
      check_error_registers(3, 5'b00001, "while the next dwell counts");
      wait_busy(1'b0, 20000, "second errors dwell");
      wait_core_cycles(100);
      disarm();
      shadow_adopt_points();
      for (int t = 2; t < TILES; t++)
        check_error_registers(t, '1, "second errors dwell");
      reseed_windows();
    endtask

    // Reseed windows are counted from the edge E at which the tile's registers
    // leave reset. With rotation 0 the errors of the S0 capture at edge c are in
    // the aligned word formed from capture c+1. A burst of 41 errors, over the
    // threshold of 40, in words 11 and 12 of a window is split between two windows
    // and does nothing; in words 5 and 6 it unlocks the checker, whose seed word
    // then adds 32 errors.
    task reseed_windows();
      longint release_edge;
      longint window_first;
      longint split;
      longint together;
      int expected;
      logic [31:0] data;

      front_end_default(FE_EYE);
      core_reset(6, 1'b0);
      release_edge = prbs_start_edge;
      wait_core_ready("reseed windows");
      broadcast_write(REG_RESEED, 40);
      arm(1'b0);
      score_close[0] = -1;
      apb_write(CSR_POINT, 32'h0000_0201);
      apb_write(CSR_CTRL, CTRL_SINGLE);
      for (int waited = 0; score_close[0] < 0 && waited < 2000; waited++)
        @(negedge bus.clk_core);
      window_first = score_close[0] - 4 - shadow_length[0] + 1;
      split = release_edge + 16 * ((window_first + 8 - release_edge + 15) / 16) + 10;
      together = split + 26;
      fe_burst_edge = '{split, split + 1, together, together + 1};
      fe_burst_mask = '{32'h001f_ffff, 32'h000f_ffff, 32'h001f_ffff, 32'h000f_ffff};
      wait_busy(1'b0, 20000, "reseed windows");
      wait_core_cycles(100);
      disarm();
      shadow_adopt_points();
      fe_burst_edge = '{-1, -1, -1, -1};
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < COMPARATORS; k++) begin
          expected = last_dwell[t] == null ? -1 : last_dwell[t].error_snapshot[k] + 32;
          apb_read(tile_address(t, REG_ERRORS + k), data);
          if (last_dwell[t] == null || last_dwell[t].errors[k] != 82 || data !== 32'(expected))
            fail($sformatf("reseed windows: tile %0d comparator %0d bit errors read %0d, expected %0d, two bursts of 41 and one reseed",
                           t, k, data, expected));
        end
    endtask

    // register map, every setting register at its port
    task test_registers();
      logic [31:0] data;
      int value;
      int width;

      // reset values through the map
      for (int t = 0; t < TILES; t += 7)
        for (int a = 0; a < REG_ERRORS + 8; a++) begin
          if (a == REG_STATUS)
            continue;
          apb_expect(tile_address(t, a), 32'(shadow[t][a]), 32'hffff_ffff, $sformatf("tile %0d register 0x%02h after reset", t, a));
        end
      apb_expect(CSR_TRAIN_CFG, 32'h0040_0404, 32'hffff_070f, "TRAIN_CFG after reset");
      apb_expect(CSR_TRAIN_POINT, 32'h0000_0400, 32'h0000_0f1f, "TRAIN_POINT after reset");
      apb_expect(CSR_IRQ_EN, 32'h0, 32'h3, "IRQ_EN after reset");
      apb_expect(CSR_STATUS, 32'h0000_0020, 32'h0000_ff33, "STATUS after reset");
      apb_expect(CSR_DWELLS, 32'h0, 32'hffff, "DWELLS after reset");
      check_setting_ports("after reset");

      // every setting register of every tile, one at a time
      for (int t = 0; t < TILES; t++)
        for (int a = 0; a < 8'h30; a++) begin
          if (!is_setting(a))
            continue;
          width = register_width(a);
          value = (37 * t + 13 * a + 5) & ((1 << width) - 1);
          if (value == shadow[t][a])
            value = value ^ 1;
          tile_write(t, a, value | (16'hffff << width));
          check_setting_ports($sformatf("write of tile %0d register 0x%02h", t, a));
        end
      for (int t = 0; t < TILES; t++)
        for (int a = 0; a < 8'h30; a++)
          if (is_setting(a))
            apb_expect(tile_address(t, a), 32'(shadow[t][a]), 32'hffff_ffff, $sformatf("tile %0d register 0x%02h read back", t, a));

      // broadcast writes reach every tile; a broadcast read is refused
      broadcast_write(REG_WIRE_SKEW + 3, 9);
      broadcast_write(REG_CMP_PHASE + 4, 21);
      check_setting_ports("broadcast write");
      apb_expect_refused(1'b0, broadcast_address(REG_WIRE_SKEW + 3), "broadcast read");

      // back-to-back accesses, each setup phase right after the previous access phase
      begin
        logic [31:0] read_data;
        bit error;
        bit cut;
        apb_transfer(1'b1, tile_address(6, REG_CMP_PHASE + 1), 32'd3, 1'b0, read_data, error, cut);
        apb_transfer(1'b1, tile_address(6, REG_WIRE_SKEW + 2), 32'd27, 1'b1, read_data, error, cut);
        apb_transfer(1'b0, tile_address(6, REG_CMP_PHASE + 1), 32'd0, 1'b1, read_data, error, cut);
        if (error || cut || read_data !== 32'd3)
          fail($sformatf("back-to-back read answered 0x%08h error %0d cut %0d, expected 3", read_data, error, cut));
        apb_transfer(1'b0, tile_address(6, REG_WIRE_SKEW + 2), 32'd0, 1'b1, read_data, error, cut);
        if (error || cut || read_data !== 32'd27)
          fail($sformatf("back-to-back read answered 0x%08h error %0d cut %0d, expected 27", read_data, error, cut));
        shadow[6][REG_CMP_PHASE + 1] = 3;
        shadow[6][REG_WIRE_SKEW + 2] = 27;
        check_setting_ports("back-to-back writes");
      end

      // the other tile registers
      for (int a = REG_ROTATION; a < REG_ROTATION + COMPARATORS; a++)
        tile_write(5, a, 7 * a);
      tile_write(5, REG_LENGTH_LOW, 16'hbeef);
      tile_write(5, REG_LENGTH_HIGH, 16'hfffa);
      tile_write(5, REG_SETTLE, 16'h1234);
      tile_write(5, REG_SHIFT, 16'h00f9);
      tile_write(5, REG_RESEED, 16'hfdef);
      for (int a = 8'h30; a < 8'h48; a++)
        apb_expect(tile_address(5, a), 32'(shadow[5][a]), 32'hffff_ffff, $sformatf("tile 5 register 0x%02h", a));

      // unmapped and read-only addresses do nothing and read zero
      foreach (shadow[0][a]) begin
        if (register_width(a) > 0 || a % 5 != 0)
          continue;
        tile_write(4, a, 16'hffff);
        apb_expect(tile_address(4, a), 32'h0, 32'hffff_ffff, $sformatf("unmapped tile register 0x%02h", a));
      end
      apb_write(tile_address(4, REG_ERRORS + 2), 32'hffff);
      apb_expect(tile_address(4, REG_ERRORS + 2), 32'h0, 32'hffff_ffff, "bit errors after a write, before any dwell");
      apb_write(tile_address(4, REG_STATUS), 32'hffff);
      apb_expect(tile_address(4, REG_STATUS), 32'h1f, 32'hffff_fc00 | 32'h1f, "tile STATUS after a write");
      check_setting_ports("unmapped writes");

      // control registers
      apb_write(CSR_DWELL_CFG, 32'hffff_ffff);
      apb_expect(CSR_DWELL_CFG, 32'h1, 32'h1, "DWELL_CFG");
      apb_write(CSR_DWELL_CFG, 32'h0);
      apb_write(CSR_POINT, 32'h0000_0a13);
      apb_expect(CSR_POINT, 32'h0000_0a13, 32'h0000_0f1f, "POINT");
      apb_write(CSR_TRAIN_CFG, 32'h0123_0507);
      apb_expect(CSR_TRAIN_CFG, 32'h0123_0507, 32'hffff_070f, "TRAIN_CFG");
      apb_write(CSR_TRAIN_POINT, 32'h0000_0c1d);
      apb_expect(CSR_TRAIN_POINT, 32'h0000_0c1d, 32'h0000_0f1f, "TRAIN_POINT");
      apb_write(CSR_IRQ_EN, 32'hffff_fffe);
      apb_expect(CSR_IRQ_EN, 32'h2, 32'h3, "IRQ_EN");
      apb_write(CSR_IRQ_EN, 32'h0);

      // addresses outside the map are refused
      apb_expect_refused(1'b0, 16'h0100, "read past the control registers");
      apb_expect_refused(1'b1, 16'h0ffc, "write past the control registers");
      apb_expect_refused(1'b0, 16'h3400, "read past the broadcast range");
      apb_expect_refused(1'b1, 16'h3ffc, "write past the broadcast range");
      apb_expect_refused(1'b0, 16'he000, "read past the maps");
      apb_expect_refused(1'b1, 16'hfffc, "write past the maps");
      check_setting_ports("refused writes");

      // a command written while busy is ignored
      broadcast_write(REG_LENGTH_LOW, 3000);
      broadcast_write(REG_LENGTH_HIGH, 0);
      apb_read(CSR_DWELLS, data);
      apb_write(CSR_POINT, 32'h0000_0102);
      apb_write(CSR_CTRL, CTRL_SINGLE);
      wait_busy(1'b1, 400, "single dwell");
      apb_expect(tile_address(3, REG_STATUS), 32'h100, 32'h300, "tile STATUS while a dwell counts");
      apb_write(CSR_CTRL, CTRL_SWEEP);
      wait_busy(1'b0, 20000, "single dwell");
      wait_core_cycles(300);
      if (bus.ad_busy !== 1'b0)
        fail("a sweep written while a single dwell ran was not ignored");
      apb_expect(CSR_DWELLS, data + 1, 32'hffff, "one dwell for one single-dwell command");
      apb_expect(CSR_STATUS, 32'h0, 32'h11, "STATUS after an ignored sweep");
      apb_expect(tile_address(3, REG_STATUS), 32'h0, 32'h300, "tile STATUS after the dwell");
    endtask

    // a core reset at every point of an access
    task reset_trial_core(int kind, int delay, logic [15:0] map_word_address, logic [31:0] map_value,
                          output logic [31:0] map_after);
      logic [31:0] data;
      logic [31:0] new_value;
      logic [31:0] status;
      bit error;
      bit cut;
      map_after = map_value;
      new_value = 32'h5a00_0000 | 32'(delay * 7 + kind);
      fork
        begin
          case (kind)
            0: apb_transfer(1'b1, CSR_CTRL, CTRL_SINGLE, 1'b0, data, error, cut);
            1: apb_transfer(1'b1, map_word_address, new_value, 1'b0, data, error, cut);
            default: apb_transfer(1'b0, map_word_address, 32'h0, 1'b0, data, error, cut);
          endcase
        end
        begin
          @(posedge bus.apb_psel);
          wait_core_cycles(delay);
          core_reset(5, 1'b0);
        end
      join
      if (cut)
        fail($sformatf("core reset trial %0d/%0d: the access got no answer", kind, delay));
      wait_core_ready("core reset trial");
      case (kind)
        0: begin
          wait_core_cycles(200);
          if (bus.ad_busy !== 1'b0)
            fail($sformatf("core reset trial delay %0d: a dwell runs after the reset, so the command ran again", delay));
          apb_expect(CSR_DWELLS, 32'h0, 32'hffff, $sformatf("core reset trial delay %0d: DWELLS", delay));
        end
        1: begin
          apb_read(map_word_address, status);
          if (!error && status !== new_value)
            fail($sformatf("core reset trial delay %0d: an answered map write reads back 0x%08h, expected 0x%08h",
                           delay, status, new_value));
          if (error && status !== new_value && status !== map_value)
            fail($sformatf("core reset trial delay %0d: a refused map write left 0x%08h, neither old 0x%08h nor new 0x%08h",
                           delay, status, map_value, new_value));
          map_after = status;
        end
        default: begin
          if (!error && data !== map_value)
            fail($sformatf("core reset trial delay %0d: a map read answered 0x%08h, expected 0x%08h", delay, data, map_value));
        end
      endcase
    endtask

    // An access raised late in a core reset, from before the pin rises to past
    // core_ready, which rises at edge 18 counted from the first edge that samples
    // the pin high. The idle APB side raises the request at the setup phase's
    // clk_apb edge, and the core end decides at the third clk_core edge after it.
    // The two clocks' edges never coincide in this bench, so the later decision of
    // a late synchronizer resolution does not arise. It refuses when core_ready is
    // still low before the deciding edge.
    task late_access_trial(int phase, int apb_cycles);
      logic [31:0] data;
      bit error;
      bit cut;
      bit write;
      bit refuse;
      longint first_low;
      longint ready_edge;
      longint decision_edge;
      int value;

      write = (phase + apb_cycles) % 2 == 0;
      value = 1 + (7 * phase + apb_cycles) % 15;
      @(negedge bus.clk_apb);
      wait_core_cycles(phase);
      bus.rst_core_n = 1'b0;
      tx_check_enable = 1'b0;
      score_abort = 1'b1;
      first_low = core_edge + 1;
      ready_edge = first_low + 6 + 17;
      fork
        begin
          wait_core_cycles(6);
          bus.rst_core_n = 1'b1;
          prbs_start_edge = core_edge + 7;
          tx_check_enable = 1'b1;
          score_abort = 1'b0;
          shadow_reset();
        end
        begin
          repeat (apb_cycles) @(negedge bus.clk_apb);
          if (write)
            apb_transfer(1'b1, broadcast_address(REG_WIRE_SKEW + 1), 32'(value), 1'b1, data, error, cut);
          else
            apb_transfer(1'b0, CSR_STATUS, 32'h0, 1'b1, data, error, cut);
        end
      join
      decision_edge = setup_clock_edge + 3;
      refuse = decision_edge <= ready_edge;
      $display("late access %0d/%0d: %s %s, decided at edge %0d, core_ready at edge %0d", phase, apb_cycles,
               access_kind(write), error ? "refused" : "executed", decision_edge, ready_edge);
      if (cut)
        fail($sformatf("late access %0d/%0d: no answer", phase, apb_cycles));
      else if (error != refuse)
        fail($sformatf("late access %0d/%0d: %s %s, decided at edge %0d with core_ready at edge %0d",
                       phase, apb_cycles, access_kind(write), error ? "refused" : "executed", decision_edge, ready_edge));
      if (!write && !error && !data[5])
        fail($sformatf("late access %0d/%0d: an executed STATUS read shows core_ready 0", phase, apb_cycles));
      wait_core_ready("late access");
      if (write && !error)
        for (int t = 0; t < TILES; t++)
          shadow[t][REG_WIRE_SKEW + 1] = value;
      check_setting_ports($sformatf("late access %0d/%0d, %s", phase, apb_cycles, error ? "refused" : "executed"));
    endtask

    task test_core_reset();
      logic [31:0] data;
      logic [31:0] map_value;
      logic [15:0] word_address;
      bit error;
      bit cut;
      longint started;
      int duration;

      // stated reset latency, seen at the ports
      for (int w = 0; w < WIRES; w++) begin
        broadcast_write(REG_WIRE_SKEW + w, 3 + w);
        broadcast_write(REG_WIRE_EQ + w, 9);
      end
      for (int k = 0; k < COMPARATORS; k++) begin
        broadcast_write(REG_CMP_OFFSET + k, 11 + k);
        broadcast_write(REG_CMP_PHASE + k, 30);
        broadcast_write(REG_MON_PHASE + k, 7);
        broadcast_write(REG_MON_OFFSET + k, 12);
      end
      check_setting_ports("before the reset latency check");
      core_reset(12, 1'b1);
      wait_core_ready("reset latency");
      check_setting_ports("after the reset latency check");

      // an access in the first cycle after a core reset is refused and does nothing
      @(negedge bus.clk_apb);
      wait_core_cycles(1);
      bus.rst_core_n = 1'b0;
      tx_check_enable = 1'b0;
      score_abort = 1'b1;
      wait_core_cycles(10);
      bus.rst_core_n = 1'b1;
      prbs_start_edge = core_edge + 7;
      tx_check_enable = 1'b1;
      score_abort = 1'b0;
      shadow_reset();
      apb_transfer(1'b1, broadcast_address(REG_WIRE_SKEW + 2), 32'h5, 1'b0, data, error, cut);
      if (!error)
        fail("an APB write in the first cycle after a core reset was not refused");
      wait_core_ready("first access after a core reset");
      wait_core_cycles(20);
      check_setting_ports("first access after a core reset");

      // accesses raised late in a core reset
      for (int apb_cycles = 0; apb_cycles < 7; apb_cycles++)
        for (int phase = 0; phase < 6; phase++)
          late_access_trial(phase, apb_cycles);

      // map contents survive a core reset
      clear_maps();
      word_address = map_address(7, 33, 1);
      apb_write(word_address, 32'hc0de_0001);
      map_value = 32'hc0de_0001;
      core_reset(8, 1'b0);
      wait_core_ready("map kept");
      apb_expect(word_address, map_value, 32'hffff_ffff, "map word after a core reset");

      // length of an undisturbed access, in core cycles
      started = core_edge;
      apb_read(word_address, data);
      duration = int'(core_edge - started);
      $display("core reset: an undisturbed map read takes %0d core cycles", duration);

      // resets from the setup phase to past the return of the acknowledge
      for (int delay = 0; delay < duration + 24; delay++)
        reset_trial_core(delay % 3, delay, word_address, map_value, map_value);

      // a core reset in mid-sweep stops it and keeps the maps
      front_end_default(FE_EYE);
      clear_maps();
      apb_write(map_address(19, 255, 0), 32'h1234_5678);
      apb_write(CSR_CTRL, CTRL_SWEEP);
      wait_busy(1'b1, 400, "sweep before a core reset");
      wait_core_cycles(2000);
      core_reset(6, 1'b0);
      wait_core_ready("sweep cut by a core reset");
      wait_core_cycles(400);
      if (bus.ad_busy !== 1'b0)
        fail("a core reset did not stop the sweep");
      apb_expect(map_address(19, 255, 0), 32'h1234_5678, 32'hffff_ffff, "untouched map word after a core reset in mid-sweep");
      apb_expect(map_address(0, 80, 0), 32'h0, 32'hffff_ffff, "map word of phase 20 after a core reset in mid-sweep");
      apb_read(map_address(0, 0, 0), data);
      if (data == 32'h0)
        fail("the first sweep point has no counts after a core reset in mid-sweep");

      // a core reset clears the bit-error snapshot of every lane
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < COMPARATORS; k++)
          fe_stuck[t][k] = (t + k) % 2 == 0 ? STUCK_LOW : STUCK_HIGH;
      arm(1'b0);
      single_dwell(3, 3, 20000, "stuck lanes before a core reset");
      disarm();
      for (int t = 0; t < TILES; t++)
        check_error_registers(t, '1, "stuck lanes before a core reset");
      core_reset(6, 1'b0);
      wait_core_ready("bit errors cleared by a core reset");
      for (int t = 0; t < TILES; t++)
        check_error_registers(t, '1, "bit errors after a core reset");
    endtask

    // an APB reset at every point of an access, while merges keep the maps busy
    task test_apb_reset();
      logic [31:0] data;
      logic [31:0] dwells_before;
      logic [31:0] dwells_after;
      logic [31:0] new_value;
      logic [31:0] old_value;
      logic [15:0] cut_address;
      logic [15:0] next_address;
      bit error;
      bit cut;
      bit command_cut;
      int kind;

      front_end_default(FE_EYE);
      clear_maps();
      for (int i = 0; i < 16; i++)
        apb_write(map_address(i, 250, i % 2), 32'h7700_0000 | 32'(i));

      // single dwells, to see that a command runs at most once
      broadcast_write(REG_SETTLE, 0);
      for (int delay = 0; delay < 14; delay++) begin
        apb_read(CSR_DWELLS, dwells_before);
        fork
          apb_transfer(1'b1, CSR_CTRL, CTRL_SINGLE, 1'b0, data, error, cut);
          begin
            @(posedge bus.apb_psel);
            repeat (delay) @(negedge bus.clk_apb);
            apb_reset(2 + delay % 3);
          end
        join
        if (!cut && error)
          fail($sformatf("APB reset trial %0d: a single-dwell command was refused", delay));
        command_cut = cut;
        // the first access after the reset, in its first cycle
        apb_transfer(1'b0, map_address(delay, 250, delay % 2), 32'h0, 1'b1, data, error, cut);
        if (error || cut || data !== (32'h7700_0000 | 32'(delay)))
          fail($sformatf("APB reset trial %0d: the access after the reset answered 0x%08h error %0d, expected 0x%08h",
                         delay, data, error, 32'h7700_0000 | delay));
        wait_core_cycles(500);
        wait_busy(1'b0, 20000, "APB reset trial");
        apb_read(CSR_DWELLS, dwells_after);
        if (16'(dwells_after - dwells_before) > 1)
          fail($sformatf("APB reset trial %0d: %0d dwells for one command", delay, 16'(dwells_after - dwells_before)));
        if (!command_cut && 16'(dwells_after - dwells_before) != 1)
          fail($sformatf("APB reset trial %0d: an answered single-dwell command ran %0d dwells", delay,
                         16'(dwells_after - dwells_before)));
      end

      // map accesses cut while a sweep merges
      apb_write(CSR_CTRL, CTRL_SWEEP);
      wait_busy(1'b1, 400, "sweep under APB resets");
      for (int delay = 0; delay < 16; delay++) begin
        kind = delay % 2;
        cut_address = map_address(delay, 240, 0);
        next_address = map_address(delay, 250, delay % 2);
        apb_read(cut_address, old_value);
        new_value = 32'h3300_0000 | 32'(delay);
        fork
          apb_transfer(kind == 1, cut_address, new_value, 1'b0, data, error, cut);
          begin
            @(posedge bus.apb_psel);
            repeat (delay / 2) @(negedge bus.clk_apb);
            apb_reset(2);
          end
        join
        if (kind == 0)
          apb_transfer(1'b0, next_address, 32'h0, 1'b1, data, error, cut);
        else
          apb_transfer(1'b1, next_address, 32'h7800_0000 | 32'(delay), 1'b1, data, error, cut);
        if (error || cut || (kind == 0 && data !== (32'h7700_0000 | 32'(delay))))
          fail($sformatf("APB reset in mid-sweep %0d: the next access answered 0x%08h error %0d cut %0d",
                         delay, data, error, cut));
        apb_read(cut_address, data);
        if (data !== old_value && !(kind == 1 && data === new_value))
          fail($sformatf("APB reset in mid-sweep %0d: the cut access left 0x%08h at its word, from 0x%08h",
                         delay, data, old_value));
        apb_expect(next_address, (kind == 0 ? 32'h7700_0000 : 32'h7800_0000) | 32'(delay), 32'hffff_ffff,
                   "word accessed in the first cycle after an APB reset");
      end
      core_reset(6, 1'b0);
      wait_core_ready("after the APB reset test");
    endtask

    // APB map accesses on the word and bank that a merge writes
    task test_collide();
      dwell_record record;
      logic [63:0] word_before;
      logic [63:0] after_merge;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] half_before;
      logic [31:0] half_after;
      bit error;
      bit cut;
      int phase;
      int offset;
      int bank;
      int word;
      int lane;
      int half;
      int kind;
      int delay;
      int count;
      longint close_edge;
      bit consistent;
      int merged_first;
      int merged_after;
      int comparator;

      front_end_default(FE_EYE);
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < COMPARATORS; k++)
          fe_eye_level[t][k] = 3;
      broadcast_write(REG_SETTLE, 0);
      clear_maps();
      visible_start_point();
      arm(1'b0);
      merged_first = 0;
      merged_after = 0;
      for (int trial = 0; trial < 36; trial++) begin
        phase = 4 + trial / 8;
        offset = (3 * trial) % 16;
        kind = trial % 3;
        delay = (trial * 7) % 48 - 24;
        comparator = (trial / 3) % COMPARATORS;
        bank = bank_of(0, comparator);
        word = word_of(0, phase, offset);
        lane = offset % 4;
        half = kind == 2 ? 1 - lane / 2 : lane / 2;
        word_before = maps.contents[bank][word];
        value = 32'h0f0f_0000 | 32'(trial);

        // the close is known from the dwell's start at the ports
        score_close[0] = -1;
        apb_write(CSR_POINT, 32'(phase | (offset << 8)));
        apb_write(CSR_CTRL, CTRL_SINGLE);
        for (int waited = 0; score_close[0] < 0 && waited < 2000; waited++)
          @(negedge bus.clk_core);
        close_edge = score_close[0];
        while (core_edge < close_edge + delay)
          @(negedge bus.clk_core);
        case (kind)
          0: apb_transfer(1'b1, map_address(bank, word, half), value, 1'b0, data, error, cut);
          1: apb_transfer(1'b0, map_address(bank, word, half), 32'h0, 1'b0, data, error, cut);
          default: apb_transfer(1'b1, map_address(bank, word, half), value, 1'b0, data, error, cut);
        endcase
        if (error || cut)
          fail($sformatf("collision trial %0d: the map access was refused", trial));
        wait_busy(1'b0, 20000, "collision dwell");
        wait_core_cycles(100);
        count = 0;
        while (dwell_queue.size() > 0) begin
          record = dwell_queue.pop_front();
          merge_record(record);
          if (record.tile == 0)
            count = record.merge_count[comparator];
        end
        after_merge = maps.contents[bank][word];

        case (kind)
          1: begin
            half_before = word_before[32 * half +: 32];
            half_after = after_merge[32 * half +: 32];
            if (data !== half_before && data !== half_after)
              fail($sformatf("collision trial %0d: a read during the merge gave 0x%08h, neither 0x%08h before nor 0x%08h after",
                             trial, data, half_before, half_after));
          end
          default: begin
            apb_read(map_address(bank, word, half), data);
            apb_read(map_address(bank, word, 1 - half), half_after);
            if (half_after !== after_merge[32 * (1 - half) +: 32])
              fail($sformatf("collision trial %0d: the half not written reads 0x%08h, expected 0x%08h with its merge",
                             trial, half_after, after_merge[32 * (1 - half) +: 32]));
            consistent = data === value;
            if (lane / 2 == half && data === value)
              merged_first++;
            if (lane / 2 == half && data === map_model::merged({value, value}, lane % 2, count)[31:0]) begin
              consistent = 1'b1;
              merged_after++;
            end
            if (!consistent)
              fail($sformatf("collision trial %0d: the written half reads 0x%08h after write 0x%08h and merge of %0d into lane %0d",
                             trial, data, value, count, lane));
            maps.contents[bank][word][32 * half +: 32] = data;
            maps.contents[bank][word][32 * (1 - half) +: 32] = half_after;
          end
        endcase
        check_map_word(bank, word_of(1, phase, offset), "collision, the other tile of the bank");
        if (count == 0 && trial < 3)
          fail("collisions: the merged count is zero, so a lost merge would go unseen");
      end
      disarm();
      shadow_adopt_points();
      $display("collisions: %0d map writes were served after their word's merge, %0d before it", merged_first, merged_after);
      if (merged_first == 0 || merged_after == 0)
        fail("collisions: the map writes did not straddle the merges of their word");

      test_absorb_banks();

      // map accesses wait for a clear
      apb_write(map_address(12, 77, 1), 32'h600d_f00d);
      apb_write(CSR_CTRL, CTRL_CLEAR);
      apb_transfer(1'b1, map_address(12, 78, 0), 32'h0bad_cafe, 1'b0, data, error, cut);
      apb_transfer(1'b0, map_address(12, 77, 1), 32'h0, 1'b0, data, error, cut);
      if (error || cut || data !== 32'h0)
        fail($sformatf("a map read during a clear answered 0x%08h error %0d, expected 0 after the clear", data, error));
      wait_busy(1'b0, 20000, "clear maps");
      maps.clear();
      maps.write_half(12, 78, 0, 32'h0bad_cafe);
      check_map_word(12, 78, "map write during a clear");
      check_map_word(12, 77, "map word after a clear");
    endtask

    // core edges that ltm_tb has counted by a time between two core edges
    function longint edges_by(real time_ns);
      return longint'($floor(time_ns / core_period_ns - 0.5)) + 1;
    endfunction

    // One single dwell, and a map write launched a fixed number of APB cycles after
    // its command. The command waits for an APB edge from which that distance is a
    // fixed number of core edges, so the trials differ only in settle and bank.
    task absorb_trial(int bank, int settle, int apb_cycles, int core_edges, output int absorb,
                      output longint offset);
      dwell_record record;
      logic [31:0] data;
      logic [31:0] value;
      bit error;
      bit cut;
      real launch_ns;

      // a new point each time, since the scoreboard sees a dwell start as a change of point
      apb_write(CSR_POINT, 32'((10 + absorb_trials / 16) | ((absorb_trials % 16) << 8)));
      absorb_trials++;
      broadcast_write(REG_SETTLE, settle);

      // let the crossing release the last access, so that the command is taken in its setup phase
      repeat (6) @(negedge bus.clk_apb);
      for (int waited = 0; edges_by($realtime + (apb_cycles + 0.5) * APB_PERIOD_NS)
                           - edges_by($realtime + 0.5 * APB_PERIOD_NS) != core_edges; waited++) begin
        if (waited > 200) begin
          fail($sformatf("absorb trial: no APB edge lies %0d core edges before the one %0d cycles later",
                         core_edges, apb_cycles));
          break;
        end
        @(negedge bus.clk_apb);
      end
      launch_ns = $realtime;
      score_close[0] = -1;
      apb_transfer(1'b1, CSR_CTRL, CTRL_SINGLE, 1'b1, data, error, cut);
      if (error || cut)
        fail("absorb trial: the single dwell command was refused");
      if ($realtime > launch_ns + apb_cycles * APB_PERIOD_NS)
        fail("absorb trial: the command took longer than the map write's launch delay");
      while ($realtime < launch_ns + (apb_cycles - 0.5) * APB_PERIOD_NS)
        @(negedge bus.clk_apb);

      offset = 0;
      if (bank >= 0) begin
        value = 32'h0a5b_0000 | 32'(settle);
        apb_transfer(1'b1, map_address(bank, 200, 0), value, 1'b1, data, error, cut);
        if (error || cut)
          fail($sformatf("absorb trial: the map write to bank %0d was refused", bank));
        maps.write_half(bank, 200, 0, value);
        if (score_close[0] < 0)
          fail("absorb trial: no dwell start was seen at the ports before the map write");
        offset = setup_clock_edge - score_close[0];
      end

      wait_busy(1'b0, 2000, "absorb trial");
      apb_read(CSR_ABSORB, data);
      absorb = data[7:0];
      while (dwell_queue.size() > 0) begin
        record = dwell_queue.pop_front();
        merge_record(record);
      end
    endtask

    // Every bank serves its two merges alike, and the banks of one comparator get their
    // counts in the same cycle. A map write swept across the merges of bank 3 and of
    // bank 13 must therefore give the same ABSORB values, and at both ends of the sweep
    // the value of an undisturbed dwell.
    task test_absorb_banks();
      localparam int APB_CYCLES = 27;
      localparam int SETTLES = 10;
      int banks [2] = '{3, 13};
      int absorb [2][SETTLES];
      int sorted [2][$];
      longint offset;
      longint offsets [SETTLES];
      int core_edges;
      int baseline;
      int raised;
      string line;

      core_edges = int'($floor(APB_CYCLES * APB_PERIOD_NS / core_period_ns));
      absorb_trials = 0;
      arm(1'b0);
      absorb_trial(-1, 0, APB_CYCLES, core_edges, baseline, offset);
      raised = 0;
      for (int index = 0; index < SETTLES; index++)
        for (int side = 0; side < 2; side++) begin
          absorb_trial(banks[side], index, APB_CYCLES, core_edges, absorb[side][index], offset);
          if (side == 1 && offset != offsets[index])
            fail($sformatf("absorb trials: a map write at settle %0d came %0d core edges after the close for bank 3, %0d for bank 13",
                           index, offsets[index], offset));
          offsets[index] = offset;
          sorted[side].push_back(absorb[side][index]);
          if (absorb[side][index] > baseline)
            raised++;
        end

      for (int side = 0; side < 2; side++) begin
        line = "";
        for (int index = 0; index < SETTLES; index++)
          line = {line, $sformatf(" %0d@%0d", absorb[side][index], offsets[index])};
        $display("absorb trials, bank %0d, ABSORB@offset:%s (undisturbed %0d)", banks[side], line, baseline);
        if (absorb[side][0] != baseline || absorb[side][SETTLES - 1] != baseline)
          fail($sformatf("absorb trials: bank %0d reads ABSORB %0d and %0d at the ends of the sweep, an undisturbed dwell %0d",
                         banks[side], absorb[side][0], absorb[side][SETTLES - 1], baseline));
        sorted[side].sort();
        check_map_word(banks[side], 200, "absorb trials, the written word");
      end
      disarm();
      shadow_adopt_points();
      if (raised == 0)
        fail("absorb trials: no map write delayed the last merge, so the sweep missed the merges");
      if (sorted[0] != sorted[1])
        fail("absorb trials: a map write across the merges of bank 13 gives other ABSORB values than across bank 3");
    endtask

    function new(virtual ltm_tb_if bus_handle);
      bus = bus_handle;
      maps = new();
      irq_enable = 0;
      // +apb_gap adds idle cycles between accesses, to look past a slave that needs them
      if (!$value$plusargs("apb_gap=%d", apb_gap))
        apb_gap = 0;
      if (!$value$plusargs("period_ns=%f", core_period_ns))
        core_period_ns = 0.888;
    endfunction

    // power-on reset of both domains, then the test that the plusargs name
    task run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "registers";
      front_end_default(FE_EYE);
      shadow_reset();
      for (int t = 0; t < TILES; t++) begin
        score_armed[t] = 1'b0;
        score_mode[t] = 1'b0;
      end
      repeat (4) @(negedge bus.clk_apb);
      bus.rst_apb_n = 1'b1;
      core_reset(24, 1'b0);
      apb_monitor_enable = 1'b1;
      wait_core_ready("power-on reset");
      $display("test %s: out of reset at edge %0d", test_name, core_edge);

      case (test_name)
        "workload": test_workload();
        "train": test_train();
        "train_limits": test_train_limits();
        "walk": test_walk();
        "saturate": test_saturate();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "collide": test_collide();
        "registers": test_registers();
        "errors": test_errors();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
