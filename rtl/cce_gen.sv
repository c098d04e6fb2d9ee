module cce_gen
  import cce_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     role,
  input  logic                     gen_enable,
  input  logic [3:0]               source_enable,
  input  logic                     snoop_enable,
  input  logic                     memory_enable,
  input  logic [127:0]             seeds,
  input  logic                     sweep_active,
  input  logic [6:0]               sweep_row,

  input  logic [NUM_BANKS-1:0]     mark_we,
  input  logic [NUM_BANKS*7-1:0]   mark_row,
  input  logic [NUM_BANKS-1:0]     mark_open_clear,
  input  logic [NUM_BANKS*2-1:0]   mark_held,

  input  logic [NUM_BANKS-1:0]     resp_valid,
  input  logic [NUM_BANKS*RESP_BITS-1:0] resp_word,

  input  logic                     alloc_ready,
  input  logic [7:0]               alloc_tag,
  output logic                     open_valid,
  output logic [63:0]              open_entry,

  output logic                     inj_valid,
  output logic [127:0]             inj_slot,
  input  logic                     inj_ready,

  input  logic [31:0]              tx_credit_count,
  output logic [11:0]              tx_credit_used,

  output logic                     flit_valid,
  output logic [527:0]             flit,

  output logic                     gen_busy,
  output logic                     gen_running,
  output logic                     inj_wake
);

  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  // reset seeds, 2^30 steps apart on the one sequence
  localparam logic [3:0][31:0] SEED_RESET = {32'h0010_04B1, 32'h8020_8402, 32'h80A4_85A3, 32'h0000_0001};

  localparam int COLUMNS = (NUM_BANKS <= 8) ? 8 : 16;
  localparam int COL_BITS = $clog2(COLUMNS);
  localparam int QUEUE_ROWS = RESP_QUEUE_DEPTH / COLUMNS;
  localparam int QROW_BITS = $clog2(QUEUE_ROWS);
  localparam int ENTRY_BITS = 47;
  localparam int COUNT_BITS = $clog2(NUM_BANKS + 1);
  localparam int STAGES = $clog2(NUM_BANKS);
  localparam int COUNT_WIDTH = $clog2(RESP_QUEUE_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] DEPTH = COUNT_WIDTH'(RESP_QUEUE_DEPTH);

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    lfsr_step = state[0] ? ((state >> 1) ^ LFSR_TAPS) : (state >> 1);
  endfunction

  function automatic logic is_snoop(input logic [1:0] chan, input logic [4:0] op);
    is_snoop = chan == CH_H2D && (op == OP_SNP_INV || op == OP_SNP_DATA);
  endfunction

  function automatic logic has_data(input logic [1:0] chan, input logic [4:0] op);
    case (chan)
      CH_D2H: has_data = op == OP_RSP_I_FWD_M;
      CH_H2D: has_data = op == OP_GO_S || op == OP_GO_E;
      CH_S2M: has_data = op == OP_MEM_DATA;
      default: has_data = 1'b0;
    endcase
  endfunction

  // queue entry {chan, opcode, tag, payload}; a snoop carries its line in the
  // payload, every other answer its signature
  function automatic logic [ENTRY_BITS-1:0] compress(input logic [RESP_BITS-1:0] word);
    logic [1:0] chan;
    logic [4:0] op;
    chan = word[RESP_CHAN_LO +: 2];
    op = word[RESP_OP_LO +: 5];
    compress = {chan, op, word[RESP_TAG_LO +: 8],
                is_snoop(chan, op) ? {16'h0, word[RESP_LINE_LO +: 16]} : word[RESP_SIG_LO +: 32]};
  endfunction

  function automatic logic [SLOT_BITS-1:0] expand(input logic [ENTRY_BITS-1:0] entry);
    logic [1:0] chan;
    logic [4:0] op;
    chan = entry[46:45];
    op = entry[44:40];
    expand = {1'b1, chan, op, entry[39:32],
              is_snoop(chan, op) ? entry[15:0] : 16'h0, 32'h0,
              32'h0, has_data(chan, op) ? entry[31:0] : 32'h0};
  endfunction

  function automatic logic [QROW_BITS-1:0] next_row(input logic [QROW_BITS-1:0] row);
    next_row = (row == QROW_BITS'(QUEUE_ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  logic active;
  logic running;
  logic start;

  assign active = gen_enable & ~sweep_active;
  assign start = active & ~running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= active;
    end
  end

  assign gen_running = running;

  // sources
  logic [3:0][31:0] lfsr;
  logic [1:0]       source;
  logic [1:0]       pick;
  logic             pick_valid;
  logic [31:0]      draw;
  logic [3:0]       draw_bank;

  always_comb begin
    pick = source;
    pick_valid = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (source_enable[2'(source + 2'(k))]) begin
        pick = 2'(source + 2'(k));
        pick_valid = 1'b1;
      end
    end
  end

  assign draw = lfsr[pick];
  assign draw_bank = 4'(({4'h0, draw[7:0]} * 12'(NUM_BANKS)) >> 8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= SEED_RESET;
      source <= 2'd3;
    end else if (start) begin
      // an all-zero state would lock the register, so a zero seed loads the
      // source's reset seed
      for (int s = 0; s < 4; s++) begin
        lfsr[s] <= (seeds[s*32 +: 32] == 32'h0) ? SEED_RESET[s] : seeds[s*32 +: 32];
      end
      source <= 2'd3;
    end else if (running && active && pick_valid) begin
      lfsr[pick] <= lfsr_step(draw);
      source <= pick;
    end
  end

  // stage 1: candidate line
  logic        s1_valid;
  logic [3:0]  s1_bank;
  logic [6:0]  s1_row;
  logic [1:0]  s1_choice;
  logic [63:0] s1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= running & active & pick_valid;
    end
  end

  // Row bit 0 picks the memory: a cache line for snoops and device requests, a
  // memory line for CXL.mem requests. The later stages read the kind back from it.
  logic draw_memory;

  assign draw_memory = !role && !(snoop_enable && (!draw[16] || !memory_enable));

  always_ff @(posedge clk) begin
    s1_bank <= draw_bank;
    s1_row <= {draw[14:9], draw_memory};
    s1_choice <= {draw[17], draw[15]};
    s1_data <= {draw, draw[15:0], draw[31:16]};
  end

  // line marks
  logic [NUM_BANKS-1:0][ROWS-1:0]      line_open;
  logic [NUM_BANKS-1:0][ROWS-1:0][1:0] line_held;
  logic [NUM_BANKS-1:0]                port_we;
  logic [NUM_BANKS-1:0]                port_clear;
  logic [NUM_BANKS-1:0][6:0]           port_row;
  logic [NUM_BANKS-1:0][1:0]           port_held;

  logic        issue;
  logic [3:0]  issue_bank;
  logic [6:0]  issue_row;

  // The marks have no reset. The clear sweep that follows every core reset
  // empties them one row a cycle, and the generator stays idle until it ends.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      port_we[b] = sweep_active | mark_we[b];
      port_clear[b] = sweep_active | mark_open_clear[b];
      port_row[b] = sweep_active ? sweep_row : mark_row[b*7 +: 7];
      port_held[b] = sweep_active ? HELD_NONE : mark_held[b*2 +: 2];
    end
  end

  // row decode in two groups of row bits, so that a line costs one gate a port
  logic [NUM_BANKS-1:0][7:0]  held_group;
  logic [NUM_BANKS-1:0][7:0]  clear_group;
  logic [NUM_BANKS-1:0][15:0] port_line;
  logic [NUM_BANKS-1:0][7:0]  issue_group;
  logic [15:0]                issue_line;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      held_group[b] = port_we[b] ? 8'(1) << port_row[b][6:4] : 8'h0;
      clear_group[b] = (port_we[b] && port_clear[b]) ? 8'(1) << port_row[b][6:4] : 8'h0;
      port_line[b] = 16'(1) << port_row[b][3:0];
      issue_group[b] = (issue && issue_bank == 4'(b)) ? 8'(1) << issue_row[6:4] : 8'h0;
    end
    issue_line = 16'(1) << issue_row[3:0];
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (held_group[b][r/16] && port_line[b][r%16]) begin
          line_held[b][r] <= port_held[b];
        end
        if (issue_group[b][r/16] && issue_line[r%16]) begin
          line_open[b][r] <= 1'b1;
        end else if (clear_group[b][r/16] && port_line[b][r%16]) begin
          line_open[b][r] <= 1'b0;
        end
      end
    end
  end

  // stage 2: marks read, with the bank writes of this cycle forwarded
  logic        s1_open;
  logic [1:0]  s1_held;
  logic        s1_hit;

  always_comb begin
    s1_open = 1'b0;
    s1_held = HELD_NONE;
    s1_hit = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (s1_bank == 4'(b)) begin
        s1_open = line_open[b][s1_row];
        s1_held = line_held[b][s1_row];
        s1_hit = mark_we[b] && mark_row[b*7 +: 7] == s1_row;
        if (s1_hit) begin
          s1_held = mark_held[b*2 +: 2];
          s1_open = s1_open & ~mark_open_clear[b];
        end
      end
    end
  end

  logic        s2_valid;
  logic [3:0]  s2_bank;
  logic [6:0]  s2_row;
  logic [1:0]  s2_choice;
  logic [63:0] s2_data;
  logic        s2_open;
  logic [1:0]  s2_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & active;
    end
  end

  always_ff @(posedge clk) begin
    s2_bank <= s1_bank;
    s2_row <= s1_row;
    s2_choice <= s1_choice;
    s2_data <= s1_data;
    s2_open <= s1_open;
    s2_held <= s1_held;
  end

  // request choice
  logic        s3_valid;
  logic [3:0]  s3_bank;
  logic [6:0]  s3_row;
  logic [4:0]  s3_op;
  logic [1:0]  s3_chan;
  logic [63:0] s3_data;
  logic [31:0] s3_signature;
  logic        s3_snoop;

  logic        last_valid;
  logic [3:0]  last_bank;
  logic [6:0]  last_row;

  logic        s2_now_open;
  logic [1:0]  s2_now_held;
  logic        s2_conflict;
  logic        s2_use_snoop;
  logic        s2_ok;
  logic [4:0]  s2_op;
  logic [1:0]  s2_chan;
  logic        s2_with_data;

  always_comb begin
    s2_now_open = s2_open;
    s2_now_held = s2_held;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (s2_bank == 4'(b) && mark_we[b] && mark_row[b*7 +: 7] == s2_row) begin
        s2_now_held = mark_held[b*2 +: 2];
        s2_now_open = s2_now_open & ~mark_open_clear[b];
      end
    end
  end

  assign s2_conflict = (last_valid && last_bank == s2_bank && last_row == s2_row)
                     || (s3_valid && s3_bank == s2_bank && s3_row == s2_row);

  always_comb begin
    s2_use_snoop = 1'b0;
    s2_ok = 1'b0;
    s2_op = 5'h0;
    s2_chan = CH_D2H;
    s2_with_data = 1'b0;
    if (role) begin
      s2_chan = CH_D2H;
      s2_ok = 1'b1;
      case (s2_now_held)
        HELD_NONE: s2_op = s2_choice[0] ? OP_RD_OWN : OP_RD_SHARED;
        HELD_SHARED: s2_op = s2_choice[0] ? OP_CLEAN_EVICT : OP_RD_OWN;
        HELD_OWNED: begin
          s2_op = s2_choice[0] ? OP_DIRTY_EVICT : OP_CLEAN_EVICT;
          s2_with_data = s2_choice[0];
        end
        default: s2_ok = 1'b0;
      endcase
    end else begin
      s2_use_snoop = !s2_row[0];
      if (s2_use_snoop) begin
        s2_chan = CH_H2D;
        s2_op = s2_choice[1] ? OP_SNP_DATA : OP_SNP_INV;
        s2_ok = snoop_enable;
      end else begin
        s2_chan = CH_M2S;
        s2_ok = memory_enable;
        case (s2_now_held)
          HELD_NONE: s2_op = s2_choice[0] ? OP_MEM_RD_A : OP_MEM_RD_S;
          HELD_SHARED: s2_op = s2_choice[0] ? OP_MEM_INV : OP_MEM_RD_A;
          HELD_OWNED: begin
            s2_op = s2_choice[0] ? OP_MEM_INV : OP_MEM_WR;
            s2_with_data = !s2_choice[0];
          end
          default: s2_ok = 1'b0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & active & s2_ok & ~s2_now_open & ~s2_conflict;
    end
  end

  always_ff @(posedge clk) begin
    s3_bank <= s2_bank;
    s3_row <= s2_row;
    s3_op <= s2_op;
    s3_chan <= s2_chan;
    s3_snoop <= s2_use_snoop;
    s3_data <= s2_with_data ? s2_data : 64'h0;
    s3_signature <= s2_with_data ? signature(s2_data) : 32'h0;
  end

  // credits left after the flit in flight; the count never falls below the
  // credits in use, so a compare replaces the subtraction
  logic [3:0][2:0] credit_used;
  logic [3:0][3:0] credit_enough;
  logic [3:0]      credit_any;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [7:0] count;
      count = tx_credit_count[c*8 +: 8];
      for (int n = 0; n < 4; n++) begin
        credit_enough[c][n] = (count[7:3] != 5'h0)
                            || ({1'b0, count[2:0]} > 4'(credit_used[c]) + 4'(n));
      end
      credit_any[c] = credit_enough[c][0];
    end
  end

  // issue
  logic [COUNT_WIDTH-1:0] resp_count;
  logic        q1_empty;
  logic [4:0]  snoops_out;
  logic        snoop_room;
  logic        snoop_credit;
  logic        slot_free;
  logic [3:0]  window_valid;
  logic        inj_free;
  logic        inj_second_valid;
  logic        issue_request;
  logic        issue_snoop;
  logic [15:0] s3_line;

  assign s3_line = {5'h0, s3_row, s3_bank};
  assign snoop_room = snoops_out < 5'(SNOOP_ISSUE_LIMIT);
  assign inj_free = ~inj_second_valid;

  // A request takes slot 0 with at most three answers, and its channel never
  // carries an answer as host, so the credit it needs is the first one left.
  // As device it waits until no answer is in the queue or in the compaction
  // register, because a D2H request must not pass a snoop answer on its line.
  // A bank pushes the answer with its mark write, and a request built from
  // that mark can issue while the answer is still in the compaction register.
  assign slot_free = role ? (resp_count == '0 && q1_empty) : !window_valid[3];

  assign issue = s3_valid & active & alloc_ready
               & (s3_snoop ? (snoop_room & inj_free & snoop_credit) : (slot_free & credit_any[s3_chan]));
  assign issue_request = issue & ~s3_snoop;
  assign issue_snoop = issue & s3_snoop;
  assign issue_bank = s3_bank;
  assign issue_row = s3_row;

  assign open_valid = issue;
  assign open_entry = {9'h0, s3_signature, s3_chan, s3_op, s3_line};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    last_bank <= s3_bank;
    last_row <= s3_row;
  end

  // Snoop injection, two entries. The crossbar's ready follows a valid only
  // a cycle later, so with one entry a snoop that came right after an idle
  // cycle held back the next one.
  logic [127:0] inj_new;
  logic [127:0] inj_second;
  logic         inj_leave;

  assign inj_new = {1'b1, CH_D2H, OP_INT_SNOOP_ISSUE, alloc_tag, s3_line, 32'h0, 59'h0, s3_op};
  assign inj_leave = ~inj_valid | inj_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_valid <= 1'b0;
      inj_second_valid <= 1'b0;
      inj_slot <= '0;
      inj_second <= '0;
    end else if (inj_leave) begin
      inj_valid <= inj_second_valid | issue_snoop;
      inj_slot <= inj_second_valid ? inj_second : inj_new;
      inj_second_valid <= inj_second_valid & issue_snoop;
      if (issue_snoop) begin
        inj_second <= inj_new;
      end
    end else if (issue_snoop) begin
      inj_second_valid <= 1'b1;
      inj_second <= inj_new;
    end
  end

  assign inj_wake = (s3_valid & s3_snoop) | inj_valid;

  // response queue: compaction of the bank pushes, in bank order
  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] push_entry;
  logic [NUM_BANKS-1:0][3:0]            push_gap;
  logic [STAGES:0][NUM_BANKS-1:0]                 net_valid;
  logic [STAGES:0][NUM_BANKS-1:0][3:0]            net_gap;
  logic [STAGES:0][NUM_BANKS-1:0][ENTRY_BITS-1:0] net_entry;
  logic [COUNT_BITS-1:0]                          push_count;

  always_comb begin
    push_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      push_entry[b] = compress(resp_word[b*RESP_BITS +: RESP_BITS]);
      push_gap[b] = 4'(b) - 4'(push_count);
      push_count = push_count + COUNT_BITS'(resp_valid[b]);
    end
  end

  // each entry moves down by the number of empty pushes below it, one bit of that
  // distance per stage, low bit first, which never lets two entries meet
  always_comb begin
    net_valid[0] = resp_valid;
    net_gap[0] = push_gap;
    net_entry[0] = push_entry;
    for (int s = 0; s < STAGES; s++) begin
      for (int p = 0; p < NUM_BANKS; p++) begin
        net_valid[s+1][p] = 1'b0;
        net_gap[s+1][p] = '0;
        net_entry[s+1][p] = '0;
        if (net_valid[s][p] && !net_gap[s][p][s]) begin
          net_valid[s+1][p] = 1'b1;
          net_gap[s+1][p] = net_gap[s][p];
          net_entry[s+1][p] = net_entry[s][p];
        end
        if (p + (1 << s) < NUM_BANKS) begin
          if (net_valid[s][p + (1 << s)] && net_gap[s][p + (1 << s)][s]) begin
            net_valid[s+1][p] = 1'b1;
            net_gap[s+1][p] = net_gap[s][p + (1 << s)];
            net_entry[s+1][p] = net_entry[s][p + (1 << s)];
          end
        end
      end
    end
  end

  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] q1_entry;
  logic [COUNT_BITS-1:0]                q1_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_count <= '0;
      q1_empty <= 1'b1;
    end else begin
      q1_count <= push_count;
      q1_empty <= resp_valid == '0;
    end
  end

  always_ff @(posedge clk) begin
    q1_entry <= net_entry[STAGES];
  end

  // storage in columns of one write each: lane l of a cycle goes to column
  // tail + l, in the tail row or, past the last column, the row after it
  logic [COLUMNS-1:0][QUEUE_ROWS-1:0][ENTRY_BITS-1:0] queue_mem;
  logic [COLUMNS-1:0][ENTRY_BITS-1:0] lane_entry;
  logic [COLUMNS-1:0][ENTRY_BITS-1:0] column_in;
  logic [COLUMNS-1:0]                 column_we;
  logic [COLUMNS-1:0][QROW_BITS-1:0]  column_row;
  logic [COL_BITS-1:0]  tail_col;
  logic [QROW_BITS-1:0] tail_row;
  logic [QROW_BITS-1:0] tail_row_next;
  logic [COL_BITS-1:0]   head_col;
  logic [COLUMNS-1:0]    head_col_hot;
  logic [COLUMNS-1:0]    head_row_same;
  logic [QUEUE_ROWS-1:0] head_row_hot;
  logic [QUEUE_ROWS-1:0] head_row_next_hot;
  logic [COUNT_WIDTH-1:0] queue_free;
  logic [COUNT_WIDTH-1:0] write_count;
  logic [4:0]             take_hot;
  logic [COUNT_WIDTH-1:0] count_fill;
  logic [COUNT_WIDTH-1:0] count_next;

  assign queue_free = DEPTH - resp_count;
  assign write_count = (COUNT_WIDTH'(q1_count) > queue_free) ? queue_free : COUNT_WIDTH'(q1_count);

  always_comb begin
    lane_entry = '0;
    lane_entry[NUM_BANKS-1:0] = q1_entry;
    for (int c = 0; c < COLUMNS; c++) begin
      logic [COL_BITS-1:0] lane;
      lane = COL_BITS'(c) - tail_col;
      column_in[c] = lane_entry[lane];
      column_we[c] = COUNT_WIDTH'(lane) < write_count;
      column_row[c] = (COL_BITS'(c) >= tail_col) ? tail_row : tail_row_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < QUEUE_ROWS; r++) begin
        if (column_we[c] && column_row[c] == QROW_BITS'(r)) begin
          queue_mem[c][r] <= column_in[c];
        end
      end
    end
  end

  // pointers move by at most one row a cycle
  logic [COL_BITS:0] tail_sum;
  logic [COL_BITS:0] head_sum;

  assign tail_sum = {1'b0, tail_col} + (COL_BITS + 1)'(write_count);
  logic [COLUMNS-1:0] head_col_hot_next;
  logic [COLUMNS-1:0] head_row_same_next;
  logic               head_wrap;

  always_comb begin
    head_sum = '0;
    head_col_hot_next = '0;
    head_row_same_next = '0;
    head_wrap = 1'b0;
    for (int t = 0; t <= 4; t++) begin
      logic [COL_BITS:0] sum;
      sum = {1'b0, head_col} + (COL_BITS + 1)'(t);
      if (take_hot[t]) begin
        head_sum = head_sum | sum;
        head_wrap = head_wrap | sum[COL_BITS];
        for (int c = 0; c < COLUMNS; c++) begin
          head_col_hot_next[c] = head_col_hot_next[c] | (sum[COL_BITS-1:0] == COL_BITS'(c));
          head_row_same_next[c] = head_row_same_next[c] | (COL_BITS'(c) >= sum[COL_BITS-1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_col <= '0;
      tail_row <= '0;
      tail_row_next <= QROW_BITS'(1);
      head_col <= '0;
      head_col_hot <= COLUMNS'(1);
      head_row_same <= '1;
      head_row_hot <= QUEUE_ROWS'(1);
      head_row_next_hot <= QUEUE_ROWS'(2);
      resp_count <= '0;
    end else begin
      tail_col <= tail_sum[COL_BITS-1:0];
      if (tail_sum[COL_BITS]) begin
        tail_row <= tail_row_next;
        tail_row_next <= next_row(tail_row_next);
      end
      head_col <= head_sum[COL_BITS-1:0];
      head_col_hot <= head_col_hot_next;
      head_row_same <= head_row_same_next;
      if (head_wrap) begin
        head_row_hot <= head_row_next_hot;
        head_row_next_hot <= {head_row_next_hot[QUEUE_ROWS-2:0], head_row_next_hot[QUEUE_ROWS-1]};
      end
      resp_count <= count_next;
    end
  end

  // The four oldest answers are kept in registers and refilled from the queue
  // a cycle ahead, so the send decision never waits for the queue read. The
  // head is also kept one-hot, so the read is two AND-OR selects.
  logic [COLUMNS-1:0][ENTRY_BITS-1:0] column_out;
  logic [7:0][ENTRY_BITS-1:0]         view;
  logic [3:0][ENTRY_BITS-1:0]         window;
  logic [3:0][ENTRY_BITS-1:0]         window_next;
  logic [3:0]                         window_valid_next;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [QUEUE_ROWS-1:0] rows;
      rows = head_row_same[c] ? head_row_hot : head_row_next_hot;
      column_out[c] = '0;
      for (int r = 0; r < QUEUE_ROWS; r++) begin
        column_out[c] = column_out[c] | (rows[r] ? queue_mem[c][r] : '0);
      end
    end
    for (int i = 0; i < 8; i++) begin
      view[i] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        view[i] = view[i] | (head_col_hot[(c - i + COLUMNS) % COLUMNS] ? column_out[c] : '0);
      end
    end
  end

  // answers in order while each channel has credit for them
  logic [3:0]           window_ok;
  logic [3:0]           window_sent;
  logic [4:0][3:0][2:0] used_upto;
  logic [4:0][2:0]      snoops_upto;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] ahead;
      ahead = 2'd0;
      for (int j = 0; j < k; j++) begin
        if (window[j][46:45] == window[k][46:45]) begin
          ahead = ahead + 2'd1;
        end
      end
      window_ok[k] = window_valid[k] && credit_enough[window[k][46:45]][ahead];
    end
    for (int k = 0; k < 4; k++) begin
      window_sent[k] = &(window_ok | ~4'((1 << (k + 1)) - 1));
    end
    take_hot[0] = !window_ok[0];
    take_hot[1] = window_ok[0] && !window_ok[1];
    take_hot[2] = &window_ok[1:0] && !window_ok[2];
    take_hot[3] = &window_ok[2:0] && !window_ok[3];
    take_hot[4] = &window_ok;
  end

  // window refill; when the sends empty the queue, the lanes written at this
  // edge go straight into the window, so an answer is not delayed behind them
  always_comb begin
    window_next = '0;
    window_valid_next = '0;
    for (int t = 0; t <= 4; t++) begin
      for (int k = 0; k < 4; k++) begin
        if (take_hot[t] && resp_count == COUNT_WIDTH'(t)) begin
          window_next[k] = window_next[k] | lane_entry[k];
          window_valid_next[k] = window_valid_next[k] | (COUNT_WIDTH'(q1_count) > COUNT_WIDTH'(k));
        end else if (take_hot[t]) begin
          window_next[k] = window_next[k] | view[k+t];
          window_valid_next[k] = window_valid_next[k] | (resp_count > COUNT_WIDTH'(k + t));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= window_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  // counts of the first t answers, per channel and of snoops
  always_comb begin
    logic [3:0][2:0] used;
    logic [2:0]      snoops;
    used = '0;
    snoops = '0;
    used_upto[0] = used;
    snoops_upto[0] = snoops;
    for (int k = 0; k < 4; k++) begin
      used[window[k][46:45]] = used[window[k][46:45]] + 3'd1;
      snoops = snoops + 3'(is_snoop(window[k][46:45], window[k][44:40]));
      used_upto[k+1] = used;
      snoops_upto[k+1] = snoops;
    end
  end

  // credits of the answers sent and of a request in slot 0
  logic [3:0][2:0] used_next;
  logic [2:0]      snoops_sent;
  logic [2:0]      snoops_sent_last;
  logic [4:0]      snoops_left;
  logic [4:0]      snoops_next;

  assign count_fill = resp_count + write_count;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      used_next[c] = 3'(issue_request && s3_chan == 2'(c));
    end
    snoops_sent = 3'h0;
    count_next = '0;
    for (int t = 0; t <= 4; t++) begin
      if (take_hot[t]) begin
        for (int c = 0; c < 4; c++) begin
          used_next[c] = used_next[c] | used_upto[t][c];
        end
        snoops_sent = snoops_sent | snoops_upto[t];
        count_next = count_next | (count_fill - COUNT_WIDTH'(t));
      end
    end
  end

  // Sent snoops leave the count a cycle late. The count is then high for a
  // cycle, which can only hold back an issue.
  assign snoops_left = snoops_out - 5'(snoops_sent_last);
  assign snoops_next = issue_snoop ? snoops_left + 5'd1 : snoops_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_used <= '0;
      snoops_out <= '0;
      snoops_sent_last <= '0;
    end else begin
      credit_used <= used_next;
      snoops_out <= snoops_next;
      snoops_sent_last <= snoops_sent;
    end
  end

  // A snoop opens only with H2D credit behind every queue entry and unsent
  // snoop. As host every queue entry is H2D, and the queue and the flit in
  // flight next cycle hold at most the entries and arrivals of this cycle.
  // The test is registered a cycle ahead from counts that are never below the
  // exact ones, so a snoop can only wait a cycle longer for returned credit.
  logic [7:0] h2d_left;
  logic [7:0] snoop_claims;

  assign h2d_left = tx_credit_count[CH_H2D*8 +: 8] - 8'(credit_used[CH_H2D]);
  assign snoop_claims = 8'(resp_count) + 8'(q1_count) + 8'(snoops_out);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_credit <= 1'b0;
    end else if (issue_snoop) begin
      snoop_credit <= h2d_left > snoop_claims + 8'd1;
    end else begin
      snoop_credit <= h2d_left > snoop_claims;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tx_credit_used[c*3 +: 3] = credit_used[c];
    end
  end

  // slot packer: a new request in slot 0 moves the answers up by one slot
  logic [7:0]        seq;
  logic [3:0][127:0] answer_slot;
  logic [3:0][127:0] slot_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      answer_slot[k] = window_sent[k] ? expand(window[k]) : 128'h0;
    end
    if (issue_request) begin
      slot_next[0] = {1'b1, s3_chan, s3_op, alloc_tag, s3_line, 32'h0, s3_data};
      for (int k = 1; k < 4; k++) begin
        slot_next[k] = answer_slot[k-1];
      end
    end else begin
      slot_next = answer_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      seq <= 8'h0;
    end else begin
      flit_valid <= !take_hot[0] || issue_request;
      if (!take_hot[0] || issue_request) begin
        seq <= seq + 8'h1;
      end
    end
  end

  // payload is only taken by the TX port with flit_valid, so no load enable
  always_ff @(posedge clk) begin
    flit <= {seq, 8'h0, slot_next[3], slot_next[2], slot_next[1], slot_next[0]};
  end

  assign gen_busy = s1_valid | s2_valid | s3_valid | inj_valid | (q1_count != '0)
                  | (resp_count != '0) | flit_valid;

endmodule
