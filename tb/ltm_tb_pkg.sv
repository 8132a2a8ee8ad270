package ltm_tb_pkg;

  import ltm_pkg::*;

  localparam int P = PATTERN_CLASSES;
  localparam int B = CLASS_BITS;
  localparam int LANE_BITS = 32;
  localparam int TILE_DATA_BITS = COMPARATORS * LANE_BITS;

  localparam real APB_PERIOD_NS = 5.0;

  localparam int COUNT_MAX = (1 << COUNT_BITS) - 1;
  localparam int RESULT_MAX = (1 << RESULT_BITS) - 1;

  // control and status registers
  localparam logic [15:0] CSR_CTRL = 16'h0000;
  localparam logic [15:0] CSR_STATUS = 16'h0004;
  localparam logic [15:0] CSR_IRQ = 16'h0008;
  localparam logic [15:0] CSR_IRQ_EN = 16'h000C;
  localparam logic [15:0] CSR_DWELL_CFG = 16'h0010;
  localparam logic [15:0] CSR_POINT = 16'h0014;
  localparam logic [15:0] CSR_TRAIN_CFG = 16'h0018;
  localparam logic [15:0] CSR_TRAIN_POINT = 16'h001C;
  localparam logic [15:0] CSR_DWELLS = 16'h0020;
  localparam logic [15:0] CSR_ABSORB = 16'h0024;

  localparam logic [31:0] CTRL_TRAIN = 32'h1;
  localparam logic [31:0] CTRL_SWEEP = 32'h2;
  localparam logic [31:0] CTRL_SINGLE = 32'h4;
  localparam logic [31:0] CTRL_CLEAR = 32'h8;

  // tile registers
  localparam int REG_CMP_OFFSET = 8'h00;
  localparam int REG_CMP_PHASE = 8'h08;
  localparam int REG_MON_PHASE = 8'h10;
  localparam int REG_MON_OFFSET = 8'h18;
  localparam int REG_WIRE_EQ = 8'h20;
  localparam int REG_WIRE_SKEW = 8'h28;
  localparam int REG_ROTATION = 8'h30;
  localparam int REG_LENGTH_LOW = 8'h40;
  localparam int REG_LENGTH_HIGH = 8'h41;
  localparam int REG_SETTLE = 8'h42;
  localparam int REG_SHIFT = 8'h43;
  localparam int REG_RESEED = 8'h44;
  localparam int REG_STATUS = 8'h48;
  localparam int REG_ERRORS = 8'h50;

  // code groups of training
  localparam int GROUP_SKEW = 0;
  localparam int GROUP_EQ = 1;
  localparam int GROUP_OFFSET = 2;

  // front-end behaviour of one comparator
  localparam int FE_RULES = 0;
  localparam int FE_EYE = 1;
  localparam int FE_CLEAN = 2;
  localparam int FE_INVERT = 3;

  localparam int STUCK_NONE = 0;
  localparam int STUCK_LOW = 1;
  localparam int STUCK_HIGH = 2;

  localparam int ERRORS_NONE = 0;
  localparam int ERRORS_SPARSE = 1;
  localparam int ERRORS_HEAVY = 2;
  localparam int ERRORS_BURST = 3;

  function automatic logic [15:0] tile_address(int tile, int register);
    return 16'(16'h1000 + 16'h0400 * tile + 4 * register);
  endfunction

  function automatic logic [15:0] broadcast_address(int register);
    return 16'(16'h3000 + 4 * register);
  endfunction

  function automatic logic [15:0] map_address(int bank, int word, int half);
    return 16'(16'h4000 + 16'h0800 * bank + 8 * word + 4 * half);
  endfunction

  function automatic int bank_of(int tile, int comparator);
    return 5 * (tile / 2) + comparator;
  endfunction

  function automatic int word_of(int tile, int phase, int offset);
    return 128 * (tile % 2) + 4 * phase + offset / 4;
  endfunction

  // register widths and reset values
  function automatic int setting_bits(int register);
    case (register & 8'hf8)
      REG_CMP_OFFSET: return CMP_OFFSET_BITS;
      REG_CMP_PHASE: return CMP_PHASE_BITS;
      REG_MON_PHASE: return MON_PHASE_BITS;
      REG_MON_OFFSET: return MON_OFFSET_BITS;
      REG_WIRE_EQ: return WIRE_EQ_BITS;
      REG_WIRE_SKEW: return WIRE_SKEW_BITS;
      REG_ROTATION: return 5;
      default: return 0;
    endcase
  endfunction

  function automatic int register_reset(int register);
    case (register)
      REG_LENGTH_LOW: return 128;
      REG_SETTLE: return 64;
      REG_RESEED: return 64;
      default: begin
        if ((register & 8'hf8) == REG_CMP_OFFSET && (register & 7) < COMPARATORS)
          return 32;
        if ((register & 8'hf8) == REG_WIRE_SKEW && (register & 7) < WIRES)
          return 16;
        return 0;
      end
    endcase
  endfunction

  // readable width of a tile register, 0 where unmapped
  function automatic int register_width(int register);
    int group_index;
    group_index = register & 7;
    case (register & 8'hf8)
      REG_CMP_OFFSET, REG_CMP_PHASE, REG_MON_PHASE, REG_MON_OFFSET, REG_ROTATION:
        return group_index < COMPARATORS ? setting_bits(register) : 0;
      REG_WIRE_EQ, REG_WIRE_SKEW:
        return group_index < WIRES ? setting_bits(register) : 0;
      default: ;
    endcase
    case (register)
      REG_LENGTH_LOW: return 16;
      REG_LENGTH_HIGH: return 4;
      REG_SETTLE: return 8;
      REG_SHIFT: return 4;
      REG_RESEED: return 10;
      REG_STATUS: return 10;
      default: return register >= REG_ERRORS && register < REG_ERRORS + COMPARATORS ? 16 : 0;
    endcase
  endfunction

  function automatic bit is_read_only(int register);
    return register == REG_STATUS || (register >= REG_ERRORS && register < REG_ERRORS + COMPARATORS);
  endfunction

  // prbs31 from the state b[n-31] in bit 0 up to b[n-1] in bit 30;
  // the next state is bits 31 to 1 of the word
  function automatic logic [31:0] prbs_word(logic [30:0] state);
    logic [62:0] bits;
    bits = {32'h0, state};
    for (int i = 0; i < 32; i++)
      bits[31 + i] = bits[i] ^ bits[i + 3];
    return bits[62:31];
  endfunction

  function automatic logic [31:0] walk_word(int comparator);
    logic [31:0] word;
    for (int i = 0; i < 32; i++)
      word[i] = 1'((i >> comparator) & 1);
    return word;
  endfunction

  function automatic logic [30:0] prbs_seed(int comparator);
    return 31'(comparator + 1);
  endfunction

  // data bits preceding each bit of a word; history j = 1 is the nearest
  function automatic logic [31:0] preceding(logic [31:0] word, logic [31:0] previous, int j);
    logic [63:0] both;
    both = {word, previous};
    return both[32 - j +: 32];
  endfunction

  function automatic logic [31:0] class_mask(logic [31:0] word, logic [31:0] previous, int class_index);
    logic [31:0] mask;
    mask = '1;
    for (int j = 1; j <= B; j++) begin
      if (((class_index >> (j - 1)) & 1) != 0)
        mask &= preceding(word, previous, j);
      else
        mask &= ~preceding(word, previous, j);
    end
    return mask;
  endfunction

  function automatic int saturate(longint value, longint limit);
    return value > limit ? int'(limit) : int'(value);
  endfunction

  function automatic int signed_offset(logic [3:0] code);
    return code[3] ? int'(code) - 16 : int'(code);
  endfunction

  // xorshift for the front end's noise, one stream a lane
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // shared settings of the front end, written by the tests
  int fe_behaviour [TILES][COMPARATORS];
  int fe_delay [TILES][COMPARATORS];
  int fe_bit_skew [TILES][COMPARATORS];
  int fe_stuck [TILES][COMPARATORS];
  int fe_errors [TILES][COMPARATORS];
  int fe_skew_target [TILES][COMPARATORS];
  int fe_eq_target [TILES][COMPARATORS];
  int fe_offset_target [TILES][COMPARATORS];
  int fe_wobble_low [TILES][COMPARATORS];
  int fe_wobble_high [TILES][COMPARATORS];
  bit fe_wobble [TILES][COMPARATORS];
  int fe_eye_level [TILES][COMPARATORS];

  // extra slicer errors on every lane in the word that S0 captures at a given edge
  longint fe_burst_edge [4];
  logic [31:0] fe_burst_mask [4];

  // slicer errors and stuck levels of the word now on fe_rx_data, for the scoreboard
  logic [31:0] fe_error_mask [TILES][COMPARATORS];
  bit fe_word_stuck [TILES][COMPARATORS];

  // shadow of each tile's dwell registers, for the scoreboard
  int shadow_settle [TILES];
  int shadow_length [TILES];
  int shadow_shift [TILES];
  int shadow_rotation [TILES][COMPARATORS];

  // scoreboard control
  bit score_armed [TILES];
  bit score_mode [TILES];
  bit score_abort;
  longint score_close [TILES];
  bit apb_monitor_enable;
  bit tx_check_enable;
  longint prbs_start_edge;

  // one closed dwell as the reference model counts it
  class dwell_record;
    int tile;
    longint start_edge;
    longint close_edge;
    int phase;
    int offset;
    bit mode;
    int settle;
    int length;
    int shift;
    longint counts [COMPARATORS][P];
    longint errors [COMPARATORS];
    int snapshot [COMPARATORS][P];
    int error_snapshot [COMPARATORS];
    int merge_count [COMPARATORS];
    bit [29:0] sign;
    bit unlocked;

    function void finish();
      longint total;
      longint r [2][2];
      longint skew_difference;
      longint eq_difference;
      for (int k = 0; k < COMPARATORS; k++) begin
        error_snapshot[k] = saturate(saturate(errors[k], COUNT_MAX) >> shift, RESULT_MAX);
        total = 0;
        r = '{'{0, 0}, '{0, 0}};
        for (int c = 0; c < P; c++) begin
          snapshot[k][c] = saturate(saturate(counts[k][c], COUNT_MAX) >> shift, RESULT_MAX);
          total += snapshot[k][c];
          r[(c >> 1) & 1][c & 1] += snapshot[k][c];
        end
        merge_count[k] = saturate(total, RESULT_MAX);
        skew_difference = r[0][1] - r[1][0];
        eq_difference = r[0][1] + r[1][0] - r[0][0] - r[1][1];
        sign[6 * k + 0] = skew_difference < 0;
        sign[6 * k + 1] = skew_difference == 0;
        sign[6 * k + 2] = eq_difference < 0;
        sign[6 * k + 3] = eq_difference == 0;
      end
    endfunction
  endclass

  dwell_record dwell_queue [$];
  dwell_record last_dwell [TILES];

  // a change of one tile's trained codes at its front-end port
  class code_event;
    int tile;
    longint edge_number;
    bit [2:0] groups;
    int skew [WIRES];
    int eq [WIRES];
    int offset [COMPARATORS];
  endclass

  code_event code_queue [$];

  // contents of the twenty map banks
  class map_model;
    logic [63:0] contents [BANKS][256];
    bit known [BANKS][256];

    function new();
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < 256; w++) begin
          contents[b][w] = '0;
          known[b][w] = 1'b0;
        end
    endfunction

    function void clear();
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < 256; w++) begin
          contents[b][w] = '0;
          known[b][w] = 1'b1;
        end
    endfunction

    static function logic [63:0] merged(logic [63:0] word, int lane, int count);
      logic [63:0] result;
      result = word;
      result[16 * lane +: 16] = 16'(saturate(longint'(word[16 * lane +: 16]) + count, RESULT_MAX));
      return result;
    endfunction

    function void merge(int tile, int comparator, int phase, int offset, int count);
      int b;
      int w;
      b = bank_of(tile, comparator);
      w = word_of(tile, phase, offset);
      contents[b][w] = merged(contents[b][w], offset % 4, count);
    endfunction

    function void write_half(int b, int w, int half, logic [31:0] data);
      contents[b][w][32 * half +: 32] = data;
    endfunction
  endclass

  // training as Interface, section Training, states it, with the signs that the front end's rules give
  class train_model;
    int settle_count;
    int mirror;
    int ceiling;
    int length;
    int reseed [TILES];
    int skew [TILES][WIRES];
    int eq [TILES][WIRES];
    int offset [TILES][COMPARATORS];
    int skew_target [TILES][COMPARATORS];
    bit fail [TILES];
    int phase_dwells [3];
    int total_dwells;
    code_event beats [TILES][$];

    function new();
      settle_count = 4;
      mirror = 4;
      ceiling = 64;
      length = 128;
      for (int t = 0; t < TILES; t++)
        reseed[t] = 64;
    endfunction

    // codes at training start, as the ports show them
    function void load(int t, int skew_now [WIRES], int eq_now [WIRES], int offset_now [COMPARATORS]);
      for (int w = 0; w < WIRES; w++) begin
        skew[t][w] = skew_now[w];
        eq[t][w] = eq_now[w];
      end
      for (int k = 0; k < COMPARATORS; k++)
        offset[t][k] = offset_now[k];
    endfunction

    function int sign_skew(int t, int k);
      if (fe_stuck[t][k] != STUCK_NONE || fe_behaviour[t][k] == FE_CLEAN)
        return 0;
      if (2 * skew[t][k] < skew_target[t][k])
        return 1;
      if (2 * skew[t][k] > skew_target[t][k])
        return -1;
      return 0;
    endfunction

    function int sign_eq(int t, int k);
      if (fe_stuck[t][k] != STUCK_NONE || fe_behaviour[t][k] == FE_CLEAN)
        return 0;
      if (2 * skew[t][k] != skew_target[t][k])
        return 1;
      if (2 * eq[t][k] < fe_eq_target[t][k])
        return 1;
      if (2 * eq[t][k] > fe_eq_target[t][k])
        return -1;
      return 0;
    endfunction

    static function int clamp_rate(int rate);
      return rate < 0 ? 0 : (rate > 32 ? 32 : rate);
    endfunction

    function int sign_offset(int t, int k);
      int error2;
      int above;
      int below;
      if (fe_stuck[t][k] != STUCK_NONE || fe_behaviour[t][k] == FE_CLEAN)
        return 0;
      error2 = 2 * offset[t][k] - fe_offset_target[t][k];
      above = clamp_rate(2 * mirror + error2);
      below = clamp_rate(2 * mirror - error2);
      return below > above ? 1 : (below < above ? -1 : 0);
    endfunction

    function void wobble(int t, int k);
      if (fe_wobble[t][k] && 2 * skew[t][k] == skew_target[t][k])
        skew_target[t][k] = skew_target[t][k] == fe_wobble_high[t][k] ? fe_wobble_low[t][k] : fe_wobble_high[t][k];
    endfunction

    function void run();
      int limit;
      int steps;
      int code;
      int direction;
      int previous [TILES][WIRES];
      int row [TILES][WIRES];
      bit settled [TILES][WIRES];
      bit all_settled;
      bit moved;
      code_event beat;

      for (int t = 0; t < TILES; t++) begin
        fail[t] = 1'b0;
        beats[t].delete();
        for (int k = 0; k < COMPARATORS; k++) begin
          skew_target[t][k] = fe_skew_target[t][k];
          wobble(t, k);
          if (fe_stuck[t][k] != STUCK_NONE || (fe_errors[t][k] == ERRORS_HEAVY && reseed[t] < 96))
            fail[t] = 1'b1;
        end
      end
      total_dwells = 0;

      for (int group = GROUP_SKEW; group <= GROUP_OFFSET; group++) begin
        limit = group == GROUP_OFFSET ? COMPARATORS : WIRES;
        for (int t = 0; t < TILES; t++)
          for (int i = 0; i < WIRES; i++) begin
            previous[t][i] = 0;
            row[t][i] = 0;
            settled[t][i] = i >= COMPARATORS;
          end
        steps = 0;
        phase_dwells[group] = 0;
        all_settled = 1'b0;
        while (!all_settled && phase_dwells[group] < ceiling) begin
          steps++;
          phase_dwells[group] += group == GROUP_OFFSET ? 2 : 1;
          for (int t = 0; t < TILES; t++) begin
            moved = 1'b0;
            for (int i = 0; i < limit; i++) begin
              if (settled[t][i])
                continue;
              case (group)
                GROUP_SKEW: direction = sign_skew(t, i);
                GROUP_EQ: direction = sign_eq(t, i);
                default: direction = sign_offset(t, i);
              endcase
              case (group)
                GROUP_SKEW: code = skew[t][i];
                GROUP_EQ: code = eq[t][i];
                default: code = offset[t][i];
              endcase
              if ((direction > 0 && code == code_limit(group)) || (direction < 0 && code == 0))
                settled[t][i] = 1'b1;
              else begin
                if (direction == 0 || direction == -previous[t][i])
                  row[t][i]++;
                else
                  row[t][i] = 0;
                code = code + direction;
                moved = moved || direction != 0;
              end
              if (direction != 0)
                previous[t][i] = direction;
              if (row[t][i] >= settle_count)
                settled[t][i] = 1'b1;
              case (group)
                GROUP_SKEW: begin
                  skew[t][i] = code;
                  wobble(t, i);
                end
                GROUP_EQ: eq[t][i] = code;
                default: offset[t][i] = code;
              endcase
            end
            if (moved) begin
              beat = new();
              beat.tile = t;
              beat.groups = 3'(1 << group);
              for (int w = 0; w < WIRES; w++) begin
                beat.skew[w] = skew[t][w];
                beat.eq[w] = eq[t][w];
              end
              for (int k = 0; k < COMPARATORS; k++)
                beat.offset[k] = offset[t][k];
              beats[t].push_back(beat);
            end
          end
          all_settled = 1'b1;
          for (int t = 0; t < TILES; t++)
            for (int i = 0; i < WIRES; i++)
              if (!settled[t][i])
                all_settled = 1'b0;
        end
        if (!all_settled)
          for (int t = 0; t < TILES; t++)
            for (int i = 0; i < WIRES; i++)
              if (!settled[t][i]) begin
                fail[t] = 1'b1;
                $display("training model: phase %0d ends at its ceiling with code %0d of tile %0d unsettled", group, i, t);
              end
        total_dwells += phase_dwells[group];
      end
    endfunction

    static function int code_limit(int group);
      case (group)
        GROUP_SKEW: return (1 << WIRE_SKEW_BITS) - 1;
        GROUP_EQ: return (1 << WIRE_EQ_BITS) - 1;
        default: return (1 << CMP_OFFSET_BITS) - 1;
      endcase
    endfunction
  endclass

  // number of the latest rising edge of clk_core
  longint core_edge;

  int error_count;
  int tx_mismatches;

  // callers in every-cycle checks format a message only while it is still printed
  function automatic bit reporting();
    return error_count < 200;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 200)
      $display("ERROR edge %0d: %s", core_edge, message);
    if (error_count == 200)
      $display("ERROR: further errors are counted, not printed");
  endfunction

endpackage
