module ltm_result_collect
  import ltm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ready,

  input  logic [TILES-1:0][31:0]              res_data,
  input  logic [TILES-1:0]                    res_valid,
  input  logic [TILES-1:0]                    res_last,
  input  logic [TILES-1:0][1:0]               res_kind,

  // the dwell in flight, held until every sign word of it has arrived
  input  logic                                stream_merge,
  input  logic [4:0]                          stream_phase,
  input  logic [3:0]                          stream_offset,

  output logic [TILES-1:0]                    sign_valid,
  output logic [TILES-1:0][31:0]              sign_word,
  output logic [TILES-1:0]                    sign_arrived,

  // merge requests, tile t comparator k at index 5t+k
  output logic [TILES*COMPARATORS-1:0]        merge_valid,
  output logic [TILES-1:0][RESULT_BITS-1:0]   merge_count,
  output logic [6:0]                          merge_word,
  output logic [1:0]                          merge_lane,

  input  logic [BANKS-1:0]                    merge_write,
  output logic                                merge_pending,
  output logic [7:0]                          absorb_cycles
);

  localparam int HALF = PATTERN_CLASSES / 2;
  localparam int BEAT_BITS = $clog2(COMPARATORS * HALF);
  localparam int SUM_BITS = RESULT_BITS + CLASS_BITS;

  // input registers at the block edge
  logic [TILES-1:0][31:0] data_in;
  logic [TILES-1:0]       valid_in;
  logic [TILES-1:0]       last_in;
  logic [TILES-1:0][1:0]  kind_in;

  always_ff @(posedge clk) begin
    data_in <= res_data;
    last_in <= res_last;
    kind_in <= res_kind;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= '0;
    end else begin
      valid_in <= res_valid;
    end
  end

  // ready is copied next to each tile's input registers, so that a sign word
  // is recognized from local registers only
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic                   local_ready;
    logic                   sign_now;
    logic                   class_now;
    logic                   merging;
    logic [BEAT_BITS-1:0]   beat;
    logic [2:0]             comparator;

    logic [RESULT_BITS:0]   pair_sum;
    logic                   pair_valid;
    logic                   pair_first;
    logic                   pair_last;
    logic [2:0]             pair_comparator;

    logic [SUM_BITS-1:0]    total;
    logic [SUM_BITS-1:0]    total_next;
    logic                   total_done;
    logic [2:0]             total_comparator;
    logic [COMPARATORS-1:0] request;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        local_ready <= 1'b0;
      end else begin
        local_ready <= ready;
      end
    end

    assign sign_now = local_ready && valid_in[tile] && kind_in[tile] == KIND_SIGN;
    assign class_now = local_ready && valid_in[tile] && kind_in[tile] == KIND_CLASS && merging;
    assign sign_valid[tile] = sign_now;
    assign sign_word[tile] = data_in[tile];

    // stream position
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        merging <= 1'b0;
        beat <= '0;
        comparator <= '0;
      end else if (sign_now) begin
        merging <= stream_merge;
        beat <= '0;
        comparator <= '0;
      end else begin
        if (local_ready && valid_in[tile] && last_in[tile]) begin
          merging <= 1'b0;
        end
        if (class_now) begin
          beat <= beat + 1'b1;
          if (BEAT_BITS'(beat % HALF) == BEAT_BITS'(HALF - 1)) begin
            comparator <= comparator + 1'b1;
          end
        end
      end
    end

    // two class counts of a beat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid <= 1'b0;
      end else begin
        pair_valid <= class_now;
      end
    end

    always_ff @(posedge clk) begin
      pair_sum <= {1'b0, data_in[tile][15:0]} + {1'b0, data_in[tile][31:16]};
      pair_first <= BEAT_BITS'(beat % HALF) == '0;
      pair_last <= BEAT_BITS'(beat % HALF) == BEAT_BITS'(HALF - 1);
      pair_comparator <= comparator;
    end

    // comparator total, then saturated to 16 bits after its last beat
    assign total_next = (pair_first ? '0 : total) + SUM_BITS'(pair_sum);

    always_ff @(posedge clk) begin
      if (pair_valid) begin
        total <= total_next;
      end
      total_comparator <= pair_comparator;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        total_done <= 1'b0;
      end else begin
        total_done <= pair_valid && pair_last;
      end
    end

    always_comb begin
      for (int index = 0; index < COMPARATORS; index++) begin
        request[index] = total_done && total_comparator == 3'(index);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        merge_valid[COMPARATORS*tile +: COMPARATORS] <= '0;
      end else begin
        merge_valid[COMPARATORS*tile +: COMPARATORS] <= request;
      end
    end

    always_ff @(posedge clk) begin
      if (total_done) begin
        merge_count[tile] <= total[SUM_BITS-1:RESULT_BITS] != '0 ? '1 : total[RESULT_BITS-1:0];
      end
    end
  end

  // The sign words' arrival crosses up to half the strip to the center
  // block, through two registers on the way. The scheduler counts sign words
  // from the same copy, so that the dwell's point is still held when the
  // absorption takes it.
  logic [TILES-1:0] sign_on_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sign_on_way <= '0;
      sign_arrived <= '0;
    end else begin
      sign_on_way <= sign_valid;
      sign_arrived <= sign_on_way;
    end
  end

  // absorption, from the first sign word to the last merge write of the dwell
  logic [BANKS-1:0][1:0] bank_writes;
  logic [BANKS-1:0]      bank_complete;
  logic                  absorb_start;
  logic                  absorb_end;
  logic [7:0]            absorb_count;

  assign absorb_start = |sign_arrived && stream_merge && !merge_pending;

  // every tile measures the same point, held here until the next merging dwell
  always_ff @(posedge clk) begin
    if (absorb_start) begin
      merge_word <= {stream_phase, stream_offset[3:2]};
      merge_lane <= stream_offset[1:0];
    end
  end

  // The write counts clear in the cycle after a dwell's last merge rather than
  // at the next dwell's first sign word, which would reach every bank from
  // the far tiles in one cycle. No merge comes between the two.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_complete[bank] = bank_writes[bank] == 2'd2
                              || (bank_writes[bank] == 2'd1 && merge_write[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n || absorb_end) begin
        bank_writes[bank] <= 2'd0;
      end else if (merge_write[bank] && bank_writes[bank] != 2'd2) begin
        bank_writes[bank] <= bank_writes[bank] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absorb_end <= 1'b0;
    end else begin
      absorb_end <= merge_pending && !absorb_start && &bank_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_pending <= 1'b0;
      absorb_count <= '0;
      absorb_cycles <= '0;
    end else if (absorb_start) begin
      merge_pending <= 1'b1;
      absorb_count <= 8'd3;
    end else if (merge_pending) begin
      if (absorb_count != 8'hff) begin
        absorb_count <= absorb_count + 1'b1;
      end
      if (&bank_complete) begin
        merge_pending <= 1'b0;
        absorb_cycles <= absorb_count;
      end
    end
  end

endmodule
