module ltm_csr
  import ltm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready,

  // accepted apb command, held until done
  input  logic                   command_valid,
  input  logic [15:0]            command_address,
  input  logic [31:0]            command_wdata,
  input  logic                   command_write,
  output logic                   command_done,
  output logic [31:0]            command_rdata,
  output logic                   command_error,

  input  logic                   ad_train_start,
  output logic                   ad_busy,
  output logic                   ad_irq,

  output logic                   train_start,
  output logic [3:0]             settle_count,
  output logic [2:0]             mirror,
  output logic [15:0]            ceiling,
  output logic [4:0]             train_phase,
  output logic [3:0]             train_offset,
  input  logic                   train_busy,
  input  logic                   train_done,
  input  logic                   train_done_event,
  input  logic [1:0]             train_stage,
  input  logic [TILES-1:0]       train_fail,

  output logic                   sweep_start,
  output logic                   single_start,
  output logic                   pattern,
  output logic [4:0]             point_phase,
  output logic [3:0]             point_offset,
  input  logic                   dwell_busy,
  input  logic                   sweep_done_event,
  input  logic [15:0]            dwell_count,
  input  logic [7:0]             absorb_cycles,

  // tile registers
  output logic [TILES-1:0]       access_valid,
  output logic                   access_write,
  output logic [7:0]             access_address,
  output logic [15:0]            access_wdata,
  input  logic [TILES-1:0]       access_issued,
  input  logic [TILES-1:0]       cfg_rvalid,
  input  logic [TILES-1:0][15:0] cfg_rdata,

  // maps
  output logic                   clear_start,
  input  logic [BANKS-1:0]       clear_busy,
  output logic [BANKS-1:0]       map_valid,
  output logic                   map_write,
  output logic [7:0]             map_word,
  output logic                   map_half,
  output logic [31:0]            map_wdata,
  input  logic [BANKS-1:0]       map_done,
  input  logic [BANKS-1:0][31:0] map_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_TILE_ISSUE,
    STATE_TILE_READ,
    STATE_MAP
  } state_t;

  typedef enum logic [2:0] {
    TARGET_REFUSE,
    TARGET_LOCAL,
    TARGET_TILE,
    TARGET_BROADCAST,
    TARGET_MAP
  } target_t;

  // local register index, byte address over four
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_IRQ = 6'h02;
  localparam logic [5:0] REG_IRQ_EN = 6'h03;
  localparam logic [5:0] REG_DWELL_CFG = 6'h04;
  localparam logic [5:0] REG_POINT = 6'h05;
  localparam logic [5:0] REG_TRAIN_CFG = 6'h06;
  localparam logic [5:0] REG_TRAIN_POINT = 6'h07;
  localparam logic [5:0] REG_DWELLS = 6'h08;
  localparam logic [5:0] REG_ABSORB = 6'h09;

  state_t           state;
  target_t          target;
  target_t          target_next;
  logic [2:0]       tile;
  logic [4:0]       bank;
  logic [4:0]       bank_field;
  logic [5:0]       register_index;

  logic             start_in;
  logic             start_previous;
  logic             start_edge;
  logic             busy;
  logic             local_write;
  logic             control_write;
  logic             take_train;
  logic             take_sweep;
  logic             take_single;
  logic             take_clear;

  logic [1:0]       irq;
  logic [1:0]       irq_enable;
  logic [1:0]       irq_clear;
  logic             sweep_done;
  logic [31:0]      local_rdata;
  logic [31:0]      map_answer;

  logic             read_valid;
  logic [15:0]      read_data;
  logic [15:0]      read_answer;
  logic [TILES-1:0] access_wait;
  logic [TILES-1:0] wait_next;

  // address map
  assign bank_field = command_address[15:11];

  always_comb begin
    target_next = TARGET_REFUSE;
    if (command_address[1:0] != 2'b00) begin
      target_next = TARGET_REFUSE;
    end else if (command_address[15:8] == 8'h00) begin
      if (command_address[7:2] <= REG_ABSORB) begin
        target_next = TARGET_LOCAL;
      end
    end else if (command_address[15:12] == 4'h1 || command_address[15:12] == 4'h2) begin
      target_next = TARGET_TILE;
    end else if (command_address[15:10] == 6'b001100) begin
      if (command_write) begin
        target_next = TARGET_BROADCAST;
      end
    end else if (bank_field >= 5'd8 && bank_field < 5'd8 + 5'(BANKS)) begin
      target_next = TARGET_MAP;
    end
  end

  assign access_write = command_write;
  assign access_address = command_address[9:2];
  assign access_wdata = command_wdata[15:0];
  assign map_write = command_write;
  assign map_word = command_address[10:3];
  assign map_half = command_address[2];
  assign map_wdata = command_wdata;

  // Only the tile being read answers, so the answers are merged on their way
  // in. Selecting one by the tile number here would send the select out to
  // every tile's corridor and back in one cycle.
  always_comb begin
    read_answer = '0;
    for (int index = 0; index < TILES; index++) begin
      if (cfg_rvalid[index]) begin
        read_answer = read_answer | cfg_rdata[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_answer;
  end

  always_comb begin
    map_answer = '0;
    for (int index = 0; index < BANKS; index++) begin
      if (map_done[index]) begin
        map_answer = map_answer | map_rdata[index];
      end
    end
  end

  // commands
  always_ff @(posedge clk) begin
    start_in <= ad_train_start;
    start_previous <= start_in;
  end

  assign start_edge = ready && start_in && !start_previous;
  assign busy = train_busy || dwell_busy || clear_busy != '0
             || train_start || sweep_start || single_start || clear_start;
  assign local_write = state == STATE_DECODE && target == TARGET_LOCAL && command_write;
  assign control_write = local_write && register_index == REG_CTRL;
  assign irq_clear = local_write && register_index == REG_IRQ ? command_wdata[1:0] : 2'b00;

  assign take_train = !busy && (start_edge || (control_write && command_wdata[0]));
  assign take_sweep = !busy && !take_train && control_write && command_wdata[1];
  assign take_single = !busy && !take_train && !take_sweep && control_write && command_wdata[2];
  assign take_clear = !busy && !take_train && !take_sweep && !take_single
                   && control_write && command_wdata[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_start <= 1'b0;
      sweep_start <= 1'b0;
      single_start <= 1'b0;
      clear_start <= 1'b0;
      ad_busy <= 1'b0;
      ad_irq <= 1'b0;
    end else begin
      train_start <= take_train;
      sweep_start <= take_sweep;
      single_start <= take_single;
      clear_start <= take_clear;
      ad_busy <= busy;
      ad_irq <= (irq & irq_enable) != 2'b00;
    end
  end

  // local registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 2'b00;
      irq_enable <= 2'b00;
      sweep_done <= 1'b0;
      pattern <= 1'b0;
      point_phase <= '0;
      point_offset <= '0;
      settle_count <= 4'd4;
      mirror <= 3'd4;
      ceiling <= 16'd64;
      train_phase <= '0;
      train_offset <= 4'd4;
    end else begin
      if (take_sweep) begin
        sweep_done <= 1'b0;
      end else if (sweep_done_event) begin
        sweep_done <= 1'b1;
      end

      if (train_done_event) begin
        irq[0] <= 1'b1;
      end else if (irq_clear[0]) begin
        irq[0] <= 1'b0;
      end

      if (sweep_done_event) begin
        irq[1] <= 1'b1;
      end else if (irq_clear[1]) begin
        irq[1] <= 1'b0;
      end

      if (local_write) begin
        case (register_index)
          REG_IRQ_EN: begin
            irq_enable <= command_wdata[1:0];
          end
          REG_DWELL_CFG: begin
            pattern <= command_wdata[0];
          end
          REG_POINT: begin
            point_phase <= command_wdata[4:0];
            point_offset <= command_wdata[11:8];
          end
          REG_TRAIN_CFG: begin
            settle_count <= command_wdata[3:0];
            mirror <= command_wdata[10:8];
            ceiling <= command_wdata[31:16];
          end
          REG_TRAIN_POINT: begin
            train_phase <= command_wdata[4:0];
            train_offset <= command_wdata[11:8];
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    local_rdata = '0;
    case (register_index)
      REG_STATUS: begin
        local_rdata[0] = busy;
        local_rdata[1] = train_done;
        local_rdata[3:2] = train_stage;
        local_rdata[4] = sweep_done;
        local_rdata[5] = ready;
        local_rdata[15:8] = train_fail;
      end
      REG_IRQ: local_rdata[1:0] = irq;
      REG_IRQ_EN: local_rdata[1:0] = irq_enable;
      REG_DWELL_CFG: local_rdata[0] = pattern;
      REG_POINT: local_rdata = {20'd0, point_offset, 3'd0, point_phase};
      REG_TRAIN_CFG: local_rdata = {ceiling, 5'd0, mirror, 4'd0, settle_count};
      REG_TRAIN_POINT: local_rdata = {20'd0, train_offset, 3'd0, train_phase};
      REG_DWELLS: local_rdata[15:0] = dwell_count;
      REG_ABSORB: local_rdata[7:0] = absorb_cycles;
      default: begin
      end
    endcase
  end

  // execution. A tile beat is posted once and reported back once issued.
  assign wait_next = access_wait & ~access_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      target <= TARGET_REFUSE;
      tile <= '0;
      bank <= '0;
      register_index <= '0;
      access_valid <= '0;
      access_wait <= '0;
      map_valid <= '0;
      command_done <= 1'b0;
      command_rdata <= '0;
      command_error <= 1'b0;
    end else begin
      command_done <= 1'b0;
      access_valid <= '0;
      map_valid <= '0;

      case (state)
        STATE_IDLE: begin
          if (command_valid) begin
            target <= target_next;
            tile <= {command_address[13], command_address[11:10]};
            bank <= bank_field - 5'd8;
            register_index <= command_address[7:2];
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          case (target)
            TARGET_LOCAL: begin
              command_done <= 1'b1;
              command_rdata <= command_write ? '0 : local_rdata;
              command_error <= 1'b0;
              state <= STATE_IDLE;
            end

            TARGET_TILE: begin
              access_valid[tile] <= 1'b1;
              access_wait[tile] <= 1'b1;
              state <= STATE_TILE_ISSUE;
            end

            TARGET_BROADCAST: begin
              access_valid <= '1;
              access_wait <= '1;
              state <= STATE_TILE_ISSUE;
            end

            TARGET_MAP: begin
              map_valid[bank] <= 1'b1;
              state <= STATE_MAP;
            end

            default: begin
              command_done <= 1'b1;
              command_rdata <= '0;
              command_error <= 1'b1;
              state <= STATE_IDLE;
            end
          endcase
        end

        // one beat a tile, in a cycle without a step beat
        STATE_TILE_ISSUE: begin
          access_wait <= wait_next;
          if (wait_next == '0) begin
            if (command_write) begin
              command_done <= 1'b1;
              command_rdata <= '0;
              command_error <= 1'b0;
              state <= STATE_IDLE;
            end else begin
              state <= STATE_TILE_READ;
            end
          end
        end

        STATE_TILE_READ: begin
          if (read_valid) begin
            command_done <= 1'b1;
            command_rdata <= {16'd0, read_data};
            command_error <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_MAP: begin
          if (map_done[bank]) begin
            command_done <= 1'b1;
            command_rdata <= command_write ? '0 : map_answer;
            command_error <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
