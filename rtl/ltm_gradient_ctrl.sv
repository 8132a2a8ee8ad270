module ltm_gradient_ctrl
  import ltm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [TILES-1:0]       rst_tile_n,
  input  logic                   scan_en,

  input  logic                   train_start,
  input  logic [3:0]             settle_count,
  input  logic [2:0]             mirror,
  input  logic [15:0]            ceiling,
  input  logic [4:0]             point_phase,
  input  logic [3:0]             point_offset,

  input  logic [TILES-1:0]       sign_valid,
  input  logic [TILES-1:0][31:0] sign_word,
  input  logic                   dwell_complete,

  output logic                   train_request,
  output logic [4:0]             request_phase,
  output logic [3:0]             request_offset,

  output logic                   busy,
  output logic                   done,
  output logic                   done_event,
  output logic [1:0]             phase,
  output logic [TILES-1:0]       fail,

  // apb beats: one posting pulse a tile, issued in a cycle without a step
  // beat and reported back by a pulse on access_issued
  input  logic [TILES-1:0]       access_valid,
  input  logic                   access_write,
  input  logic [7:0]             access_address,
  input  logic [15:0]            access_wdata,
  output logic [TILES-1:0]       access_issued,

  output logic [TILES-1:0]       cfg_valid,
  output logic [TILES-1:0]       cfg_write,
  output logic [TILES-1:0]       cfg_step,
  output logic [TILES-1:0][7:0]  cfg_addr,
  output logic [TILES-1:0][15:0] cfg_wdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_DECIDE
  } state_t;

  localparam logic [1:0] PHASE_SKEW = 2'd0;
  localparam logic [1:0] PHASE_EQ = 2'd1;
  localparam logic [1:0] PHASE_OFFSET = 2'd2;

  state_t           state;
  logic [15:0]      dwells;
  logic             second;
  logic             steering;
  logic             phase_start;
  logic             ceiling_hit;
  logic [TILES-1:0] tile_settled;
  logic             all_settled;
  logic [1:0]       dwell_closed;
  logic [3:0]       mirror_offset;

  assign busy = state != STATE_IDLE;
  assign mirror_offset = {1'b0, mirror};

  // phases, dwells and the end of each phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      phase <= PHASE_SKEW;
      dwells <= '0;
      second <= 1'b0;
      steering <= 1'b0;
      done <= 1'b0;
      done_event <= 1'b0;
      phase_start <= 1'b0;
      ceiling_hit <= 1'b0;
      dwell_closed <= '0;
      all_settled <= 1'b0;
      train_request <= 1'b0;
      request_phase <= '0;
      request_offset <= '0;
    end else begin
      dwell_closed <= {dwell_closed[0], dwell_complete};
      all_settled <= &tile_settled;
      train_request <= 1'b0;
      phase_start <= 1'b0;
      ceiling_hit <= 1'b0;
      done_event <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (train_start) begin
            phase <= PHASE_SKEW;
            dwells <= '0;
            second <= 1'b0;
            done <= 1'b0;
            phase_start <= 1'b1;
            state <= STATE_REQUEST;
          end
        end

        // offset dwells come in pairs at +m and -m, and only the second steers
        STATE_REQUEST: begin
          train_request <= 1'b1;
          request_phase <= point_phase;
          if (phase != PHASE_OFFSET) begin
            request_offset <= point_offset;
          end else if (second) begin
            request_offset <= 4'd0 - mirror_offset;
          end else begin
            request_offset <= mirror_offset;
          end
          steering <= phase != PHASE_OFFSET || second;
          if (dwells != 16'hffff) begin
            dwells <= dwells + 1'b1;
          end
          state <= STATE_WAIT;
        end

        // The tiles' settled flags are gathered four cycles after the last
        // sign word, and the close is delayed to one cycle later.
        STATE_WAIT: begin
          if (dwell_closed[1]) begin
            steering <= 1'b0;
            state <= STATE_DECIDE;
          end
        end

        STATE_DECIDE: begin
          if (all_settled || dwells >= ceiling) begin
            ceiling_hit <= !all_settled;
            if (phase == PHASE_OFFSET) begin
              done <= 1'b1;
              done_event <= 1'b1;
              state <= STATE_IDLE;
            end else begin
              phase <= phase + 1'b1;
              dwells <= '0;
              second <= 1'b0;
              phase_start <= 1'b1;
              state <= STATE_REQUEST;
            end
          end else begin
            second <= !second;
            state <= STATE_REQUEST;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Each tile's copy works from registered copies of the broadcasts, so that
  // it can sit near the tile's corridor with one long hop a cycle.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic                                        step_now;
    logic                                        write_now;
    logic                                        access_ready;
    logic                                        access_now;
    logic [COMPARATORS-1:0][1:0]                 step;
    logic [COMPARATORS-1:0]                      write_skew;
    logic [COMPARATORS-1:0]                      write_eq;
    logic [COMPARATORS-1:0]                      write_offset;
    logic [7:0]                                  local_step_address;

    // local copies
    logic                                        local_sign_valid;
    logic [31:0]                                 local_sign_word;
    logic                                        local_steering;
    logic                                        local_phase_start;
    logic                                        local_ceiling_hit;
    logic                                        local_busy;
    logic                                        local_clear;
    logic                                        local_posted;
    logic                                        local_pending;
    logic [1:0]                                  local_phase;
    logic [3:0]                                  local_settle_count;
    logic                                        local_write;
    logic [7:0]                                  local_address;
    logic [15:0]                                 local_wdata;

    // copies of the steered codes and the settling state
    logic [COMPARATORS-1:0][WIRE_SKEW_BITS-1:0]  skew;
    logic [COMPARATORS-1:0][WIRE_EQ_BITS-1:0]    equalization;
    logic [COMPARATORS-1:0][CMP_OFFSET_BITS-1:0] offset;
    logic [COMPARATORS-1:0]                      settled;
    logic [COMPARATORS-1:0][3:0]                 run;
    logic [COMPARATORS-1:0][1:0]                 previous;

    logic [COMPARATORS-1:0][WIRE_SKEW_BITS-1:0]  skew_next;
    logic [COMPARATORS-1:0][WIRE_EQ_BITS-1:0]    equalization_next;
    logic [COMPARATORS-1:0][CMP_OFFSET_BITS-1:0] offset_next;
    logic [COMPARATORS-1:0]                      settled_next;
    logic [COMPARATORS-1:0][3:0]                 run_next;
    logic [COMPARATORS-1:0][1:0]                 previous_next;

    logic                                        state_load;
    logic                                        state_clk;

    // Synthesis would merge the tiles' equal copies into one set that serves
    // the whole strip, so each copy is kept.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_tile_n[tile]) begin
        local_sign_valid <= 1'b0;
        local_steering <= 1'b0;
        local_phase_start <= 1'b0;
        local_ceiling_hit <= 1'b0;
        local_busy <= 1'b0;
        local_clear <= 1'b0;
        local_posted <= 1'b0;
        local_phase <= PHASE_SKEW;
        local_settle_count <= '0;
      end else begin
        local_sign_valid <= sign_valid[tile];
        local_steering <= steering;
        local_phase_start <= phase_start;
        local_ceiling_hit <= ceiling_hit;
        local_busy <= busy;
        local_clear <= train_start && !busy;
        local_posted <= access_valid[tile];
        local_phase <= phase;
        local_settle_count <= settle_count;
      end
    end

    // payloads, read only with their valid copies
    (* keep *)
    always_ff @(posedge clk) begin
      local_sign_word <= sign_word[tile];
      local_write <= access_write;
      local_address <= access_address;
      local_wdata <= access_wdata;
    end

    always_comb begin
      case (local_phase)
        PHASE_SKEW: local_step_address = ADDR_WIRE_SKEW;
        PHASE_EQ: local_step_address = ADDR_WIRE_EQ;
        default: local_step_address = ADDR_CMP_OFFSET;
      endcase
    end

    // steered code registers addressed by an apb beat. No sign steers wire 5,
    // so its codes need no copy.
    always_comb begin
      for (int index = 0; index < COMPARATORS; index++) begin
        write_skew[index] = local_address == ADDR_WIRE_SKEW + 8'(index);
        write_eq[index] = local_address == ADDR_WIRE_EQ + 8'(index);
        write_offset[index] = local_address == ADDR_CMP_OFFSET + 8'(index);
      end
    end

    // a posted beat waits here while steps go first
    assign step_now = local_steering && local_sign_valid;
    assign access_ready = local_posted || local_pending;
    assign access_now = access_ready && !step_now;
    assign write_now = access_now && local_write;

    always_ff @(posedge clk) begin
      if (!rst_tile_n[tile]) begin
        local_pending <= 1'b0;
        access_issued[tile] <= 1'b0;
        tile_settled[tile] <= 1'b0;
      end else begin
        local_pending <= access_ready && step_now;
        access_issued[tile] <= access_now;
        tile_settled[tile] <= &settled;
      end
    end

    for (genvar code = 0; code < COMPARATORS; code++) begin : g_code
      logic [1:0] sign_pair;
      logic [5:0] value;
      logic [5:0] top;
      logic [1:0] raw;
      logic       outward;
      logic       qualify;
      logic [3:0] run_count;
      logic [5:0] stepped;
      logic       moves;

      // step from the sign and zero flags of the phase
      always_comb begin
        case (local_phase)
          PHASE_SKEW: begin
            sign_pair = local_sign_word[6*code +: 2];
            value = 6'(skew[code]);
            top = 6'd31;
          end
          PHASE_EQ: begin
            sign_pair = local_sign_word[6*code + 2 +: 2];
            value = 6'(equalization[code]);
            top = 6'd15;
          end
          default: begin
            sign_pair = local_sign_word[6*code + 4 +: 2];
            value = offset[code];
            top = 6'd63;
          end
        endcase
      end

      assign raw = sign_pair[1] ? STEP_HOLD : sign_pair[0] ? STEP_DOWN : STEP_UP;
      assign outward = (raw == STEP_UP && value == top) || (raw == STEP_DOWN && value == '0);
      assign step[code] = settled[code] || outward ? STEP_HOLD : raw;

      // a hold, or a reversal of the last move, continues the run
      assign qualify = raw == STEP_HOLD || raw == {previous[code][0], previous[code][1]};
      assign run_count = !qualify ? 4'd0 : run[code] == 4'hf ? 4'hf : run[code] + 1'b1;

      always_comb begin
        settled_next[code] = settled[code];
        run_next[code] = run[code];
        previous_next[code] = previous[code];
        if (local_phase_start) begin
          settled_next[code] = 1'b0;
          run_next[code] = '0;
          previous_next[code] = STEP_HOLD;
        end else if (step_now && !settled[code]) begin
          if (outward) begin
            settled_next[code] = 1'b1;
          end else begin
            settled_next[code] = run_count >= local_settle_count;
            run_next[code] = run_count;
            previous_next[code] = raw == STEP_HOLD ? previous[code] : raw;
          end
        end
      end

      // copies follow the steps, with the tile's saturation, and the apb writes
      assign stepped = value + (step[code] == STEP_DOWN ? 6'h3f : 6'h01);
      assign moves = step_now && step[code] != STEP_HOLD;

      always_comb begin
        skew_next[code] = skew[code];
        equalization_next[code] = equalization[code];
        offset_next[code] = offset[code];
        if (write_now && write_skew[code]) begin
          skew_next[code] = local_wdata[WIRE_SKEW_BITS-1:0];
        end else if (moves && local_phase == PHASE_SKEW) begin
          skew_next[code] = stepped[WIRE_SKEW_BITS-1:0];
        end
        if (write_now && write_eq[code]) begin
          equalization_next[code] = local_wdata[WIRE_EQ_BITS-1:0];
        end else if (moves && local_phase == PHASE_EQ) begin
          equalization_next[code] = stepped[WIRE_EQ_BITS-1:0];
        end
        if (write_now && write_offset[code]) begin
          offset_next[code] = local_wdata[CMP_OFFSET_BITS-1:0];
        end else if (moves && local_phase == PHASE_OFFSET) begin
          offset_next[code] = stepped;
        end
      end
    end

    assign state_load = step_now || write_now || local_phase_start || !rst_tile_n[tile];

    ltm_clock_gate u_state_gate (
      .clk        (clk),
      .enable     (state_load),
      .test_enable(scan_en),
      .gated_clk  (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_tile_n[tile]) begin
        skew <= {COMPARATORS{5'd16}};
        equalization <= '0;
        offset <= {COMPARATORS{6'd32}};
        settled <= '0;
        run <= '0;
        previous <= '0;
      end else begin
        skew <= skew_next;
        equalization <= equalization_next;
        offset <= offset_next;
        settled <= settled_next;
        run <= run_next;
        previous <= previous_next;
      end
    end

    // fail flag, for a ceiling reached with a code unsettled or for an unlocked checker
    always_ff @(posedge clk) begin
      if (!rst_tile_n[tile]) begin
        fail[tile] <= 1'b0;
      end else if (local_clear) begin
        fail[tile] <= 1'b0;
      end else if ((local_ceiling_hit && !(&settled)) || (local_busy && local_sign_valid && local_sign_word[30])) begin
        fail[tile] <= 1'b1;
      end
    end

    // configuration beat, steps first. The tile reads the payload only with cfg_valid.
    always_ff @(posedge clk) begin
      if (!rst_tile_n[tile]) begin
        cfg_valid[tile] <= 1'b0;
        cfg_step[tile] <= 1'b0;
      end else begin
        cfg_valid[tile] <= step_now || access_ready;
        cfg_step[tile] <= step_now;
      end
    end

    always_ff @(posedge clk) begin
      if (step_now) begin
        cfg_write[tile] <= 1'b0;
        cfg_addr[tile] <= local_step_address;
        cfg_wdata[tile] <= {4'd0, STEP_HOLD, step};
      end else begin
        cfg_write[tile] <= local_write;
        cfg_addr[tile] <= local_address;
        cfg_wdata[tile] <= local_wdata;
      end
    end
  end

endmodule
