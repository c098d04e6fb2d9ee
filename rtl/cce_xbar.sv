module cce_xbar
  import cce_pkg::*;
#(
  parameter int NUM_BANKS = 8
)
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [SLOTS-1:0]                e2_valid,
  input  logic [SLOTS*2-1:0]              e2_kind,
  input  logic [SLOTS*2-1:0]              e2_class,
  input  logic [SLOTS*2-1:0]              e2_chan,
  input  logic [SLOTS*5-1:0]              e2_op,
  input  logic [SLOTS*8-1:0]              e2_tag,
  input  logic [SLOTS*14-1:0]             e2_line,
  input  logic [SLOTS*32-1:0]             e2_sig,
  input  logic [SLOTS*4-1:0]              e2_bank,
  input  logic [SLOTS-1:0]                e2_has_data,
  output logic                            e3_load,

  input  logic [1:0]                      lookup_open,
  input  logic [127:0]                    lookup_data,

  input  logic                            inj_valid,
  // only tag, line and snoop opcode are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOT_BITS-1:0]            inj_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            inj_ready,

  input  logic [NUM_BANKS*(BANK_QUEUE_PORTS-1)-1:0]      queue_room,
  output logic [NUM_BANKS*BANK_QUEUE_PORTS-1:0]          push_valid,
  output logic [NUM_BANKS*BANK_QUEUE_PORTS*MSG_BITS-1:0] push_msg,

  input  logic                            buffer_busy,
  input  logic                            decode_busy,
  input  logic                            table_hold,
  output logic                            bank_hold,
  output logic                            r2_busy,
  output logic                            r3_wake
);

  // E3 build: completions take line, bank and request from the table
  logic [SLOTS-1:0]    build_valid;
  logic [3:0]          build_bank [SLOTS];
  logic [MSG_BITS-1:0] build_msg [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic        half;
      logic        open;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [63:0] entry;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [2:0]  kind;
      logic [1:0]  verdict_class;
      logic [13:0] line;
      logic [31:0] sig;
      logic [4:0]  request_op;
      logic [1:0]  request_chan;
      half = e2_tag[k*8];
      open = lookup_open[half];
      entry = lookup_data[half*64 +: 64];
      build_valid[k] = e2_valid[k];
      build_bank[k] = e2_bank[k*4 +: 4];
      kind = KIND_REQUEST;
      verdict_class = e2_class[k*2 +: 2];
      line = e2_line[k*14 +: 14];
      sig = e2_sig[k*32 +: 32];
      request_op = '0;
      request_chan = '0;
      unique case (e2_kind[k*2 +: 2])
        E2_REQUEST: begin
          kind = KIND_REQUEST;
        end
        E2_VERDICT: begin
          kind = KIND_VERDICT;
        end
        E2_LOOKUP, E2_TIMEOUT: begin
          line = entry[ENTRY_LINE_LO +: 14];
          request_op = entry[ENTRY_OP_LO +: 5];
          request_chan = entry[ENTRY_CHAN_LO +: 2];
          if (!e2_has_data[k]) begin
            sig = entry[ENTRY_SIG_LO +: 32];
          end
          if (open) begin
            kind = e2_kind[k*2 +: 2] == E2_TIMEOUT ? KIND_TIMEOUT : KIND_COMPLETION;
            build_bank[k] = entry[ENTRY_LINE_LO +: 4];
          end else begin
            // a tag that is not open has no line to change: verdict only, or
            // nothing at all for a timeout that its answer overtook
            kind = KIND_VERDICT;
            build_bank[k] = 4'(k);
            if (e2_kind[k*2 +: 2] == E2_TIMEOUT) begin
              build_valid[k] = 1'b0;
            end
          end
        end
        default: begin
        end
      endcase
      build_msg[k] = '0;
      build_msg[k][MSG_KIND_LO +: 3] = kind;
      build_msg[k][MSG_CLASS_LO +: 2] = verdict_class;
      build_msg[k][MSG_CHAN_LO +: 2] = e2_chan[k*2 +: 2];
      build_msg[k][MSG_OP_LO +: 5] = e2_op[k*5 +: 5];
      build_msg[k][MSG_TAG_LO +: 8] = e2_tag[k*8 +: 8];
      build_msg[k][MSG_LINE_LO +: 14] = line;
      build_msg[k][MSG_SIG_LO +: 32] = sig;
      build_msg[k][MSG_REQ_OP_LO +: 5] = request_op;
      build_msg[k][MSG_REQ_CHAN_LO +: 2] = request_chan;
    end
  end

  // E3 register; slots leave individually, the group reloads once all have left
  logic [SLOTS-1:0]    remaining;
  logic [3:0]          slot_bank [SLOTS];
  logic [MSG_BITS-1:0] slot_msg [SLOTS];
  logic [SLOTS-1:0]    taken;

  assign e3_load = (remaining & ~taken) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (e3_load) begin
      remaining <= build_valid;
    end else begin
      remaining <= remaining & ~taken;
    end
  end

  always_ff @(posedge clk) begin
    if (e3_load) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_bank[k] <= build_bank[k];
        slot_msg[k] <= build_msg[k];
      end
    end
  end

  // snoop issue queue, two entries; ready rises only after a clocked edge has seen
  // inj_valid, so that nothing is taken while the region clock is stopped
  logic [7:0]  inj_tag [2];
  logic [13:0] inj_line [2];
  logic [4:0]  inj_op [2];
  logic        inj_head;
  logic [1:0]  inj_count;
  logic        inj_push;
  logic        inj_pop;
  logic [1:0]  inj_count_next;

  assign inj_push = inj_valid && inj_ready;
  assign inj_count_next = inj_count + {1'b0, inj_push} - {1'b0, inj_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_head <= 1'b0;
      inj_count <= '0;
      inj_ready <= 1'b0;
    end else begin
      inj_head <= inj_head ^ inj_pop;
      inj_count <= inj_count_next;
      inj_ready <= inj_valid && inj_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (inj_push) begin
      inj_tag[inj_head ^ inj_count[0]] <= inj_slot[SLOT_TAG_LO +: 8];
      inj_line[inj_head ^ inj_count[0]] <= inj_slot[SLOT_LINE_LO +: 14];
      inj_op[inj_head ^ inj_count[0]] <= inj_slot[SLOT_DATA_LO +: 5];
    end
  end

  // candidates: the four E3 slots in order, then the snoop issue
  localparam int CANDIDATES = SLOTS + 1;

  logic [CANDIDATES-1:0] candidate_valid;
  logic [3:0]            candidate_bank [CANDIDATES];
  logic [MSG_BITS-1:0]   candidate_msg [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_taken;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      candidate_valid[k] = remaining[k];
      candidate_bank[k] = slot_bank[k];
      candidate_msg[k] = slot_msg[k];
    end
    candidate_valid[SLOTS] = inj_count != '0;
    candidate_bank[SLOTS] = inj_line[inj_head][3:0];
    candidate_msg[SLOTS] = '0;
    candidate_msg[SLOTS][MSG_KIND_LO +: 3] = KIND_SNOOP_ISSUE;
    candidate_msg[SLOTS][MSG_CHAN_LO +: 2] = CH_H2D;
    candidate_msg[SLOTS][MSG_OP_LO +: 5] = inj_op[inj_head];
    candidate_msg[SLOTS][MSG_TAG_LO +: 8] = inj_tag[inj_head];
    candidate_msg[SLOTS][MSG_LINE_LO +: 14] = inj_line[inj_head];
  end

  // room of a bank queue for a second and a third message this cycle
  function automatic logic [BANK_QUEUE_PORTS-1:1] bank_room(input logic [NUM_BANKS*(BANK_QUEUE_PORTS-1)-1:0] room,
                                                            input logic [3:0] bank);
    bank_room = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank == 4'(b)) begin
        bank_room = room[b*(BANK_QUEUE_PORTS-1) +: BANK_QUEUE_PORTS-1];
      end
    end
  endfunction

  // a candidate takes the queue port of its bank numbered by the candidates
  // ahead of it on that bank, and port k only while the queue has room for k + 1
  logic [2:0] candidate_port [CANDIDATES];

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [2:0]                  ahead;
      logic [BANK_QUEUE_PORTS-1:1] room;
      logic                        fits;
      ahead = 3'd0;
      for (int j = 0; j < c; j++) begin
        if (candidate_valid[j] && candidate_bank[j] == candidate_bank[c]) begin
          ahead = ahead + 3'd1;
        end
      end
      room = bank_room(queue_room, candidate_bank[c]);
      fits = ahead == 3'd0;
      for (int k = 1; k < BANK_QUEUE_PORTS; k++) begin
        fits = fits || (ahead == 3'(k) && room[k]);
      end
      candidate_taken[c] = candidate_valid[c] && fits;
      candidate_port[c] = ahead;
    end
  end

  assign taken = candidate_taken[SLOTS-1:0];
  assign inj_pop = candidate_taken[SLOTS];

  // E4 writes, slot order kept within each bank; a message without its valid is not
  // stored, so each port takes a plain mux chain instead of a zeroing select
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < BANK_QUEUE_PORTS; p++) begin
        logic [CANDIDATES-1:0] select;
        logic [MSG_BITS-1:0]   port_msg;
        for (int c = 0; c < CANDIDATES; c++) begin
          select[c] = candidate_taken[c] && candidate_bank[c] == 4'(b) && candidate_port[c] == 3'(p);
        end
        port_msg = candidate_msg[SLOTS];
        for (int c = SLOTS - 1; c >= p; c--) begin
          if (select[c]) begin
            port_msg = candidate_msg[c];
          end
        end
        push_valid[b*BANK_QUEUE_PORTS + p] = select != '0;
        push_msg[(b*BANK_QUEUE_PORTS + p)*MSG_BITS +: MSG_BITS] = port_msg;
      end
    end
  end

  // a slot waited for a bank queue or a table half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_hold <= 1'b0;
    end else begin
      bank_hold <= (remaining & ~taken) != '0 || table_hold;
    end
  end

  // region 2 activity: a message in the buffer, E2, E3 or the snoop issue queue, or a
  // snoop issue offered; region 3 wake: a message in E2, E3 or the snoop issue queue,
  // or a snoop issue being taken now
  assign r2_busy = buffer_busy || decode_busy || remaining != '0 || inj_count != '0 || inj_valid;
  assign r3_wake = e2_valid != '0 || remaining != '0 || inj_count != '0 || inj_push;

endmodule
