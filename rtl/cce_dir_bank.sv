module cce_dir_bank
  import cce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  role,
  input  logic                  sweep_active,
  input  logic [6:0]            sweep_row,

  input  logic [BANK_QUEUE_PORTS-1:0]          push_valid,
  input  logic [BANK_QUEUE_PORTS*MSG_BITS-1:0] push_msg,
  output logic [BANK_QUEUE_PORTS-1:1]          queue_room,

  output logic                  mark_we,
  output logic [6:0]            mark_row,
  output logic                  mark_open_clear,
  output logic [1:0]            mark_held,
  output logic                  resp_valid,
  output logic [RESP_BITS-1:0]  resp_word,
  output logic                  viol_valid,
  output logic [31:0]           viol_word,
  output logic                  dir_update,
  output logic                  close_valid,
  output logic [7:0]            close_tag,
  output logic                  busy
);

  // bank queue, up to three writes and one read a cycle; the writes are a
  // prefix of the ports, in slot order
  localparam int QUEUE_BITS = $clog2(BANK_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);

  function automatic logic [QUEUE_BITS-1:0] queue_add(input logic [QUEUE_BITS-1:0] index, input logic [1:0] n);
    logic [QUEUE_BITS:0] sum;
    sum = {1'b0, index} + (QUEUE_BITS + 1)'(n);
    queue_add = (sum >= (QUEUE_BITS + 1)'(BANK_QUEUE_DEPTH)) ? QUEUE_BITS'(sum - (QUEUE_BITS + 1)'(BANK_QUEUE_DEPTH))
                                                             : sum[QUEUE_BITS-1:0];
  endfunction

  logic [MSG_BITS-1:0]   queue [BANK_QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [COUNT_BITS-1:0] queue_count;
  logic                  queue_pop;
  logic [1:0]            push_count;
  logic [COUNT_BITS-1:0] queue_count_next;

  always_comb begin
    push_count = 2'd0;
    for (int p = 0; p < BANK_QUEUE_PORTS; p++) begin
      push_count = push_count + {1'b0, push_valid[p]};
    end
  end

  assign queue_pop = queue_count != '0;
  assign queue_count_next = queue_count + COUNT_BITS'(push_count) - COUNT_BITS'(queue_pop);

  // room for k + 1 next cycle counts the entry that leaves then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      queue_room <= '1;
    end else begin
      queue_read <= queue_add(queue_read, {1'b0, queue_pop});
      queue_write <= queue_add(queue_write, push_count);
      queue_count <= queue_count_next;
      for (int k = 1; k < BANK_QUEUE_PORTS; k++) begin
        queue_room[k] <= {1'b0, queue_count_next} + (COUNT_BITS + 1)'(k + 1)
                         <= (COUNT_BITS + 1)'(BANK_QUEUE_DEPTH) + (COUNT_BITS + 1)'(queue_count_next != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < BANK_QUEUE_PORTS; p++) begin
      if (push_valid[p]) begin
        queue[queue_add(queue_write, 2'(p))] <= push_msg[p*MSG_BITS +: MSG_BITS];
      end
    end
  end

  // E5: directory read address from the queue head
  logic [MSG_BITS-1:0] head;
  logic                head_checked;
  logic                read_en;

  assign head = queue[queue_read];
  assign head_checked = head[MSG_KIND_LO +: 3] != KIND_VERDICT;
  assign read_en = queue_pop && head_checked;

  logic [63:0] read_data;
  logic        write_en;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  cce_ram_2p_128x64 u_bank (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (head[MSG_ROW_LO +: 7]),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  // pipeline registers E5, E6 and the two latest results
  logic                s5_valid;
  logic                s5_checked;
  logic [MSG_BITS-1:0] s5_msg;
  logic                s6_valid;
  logic                s6_checked;
  logic [MSG_BITS-1:0] s6_msg;
  logic                request_snoop;
  logic                wrong_memory;
  logic [63:0]         s6_entry;
  logic                s6_forward_recent;
  logic                s6_forward_older;
  logic                recent_valid;
  logic [6:0]          recent_row;
  logic [63:0]         recent_entry;
  logic [63:0]         older_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_checked <= 1'b0;
      s6_valid <= 1'b0;
      s6_checked <= 1'b0;
      s6_forward_recent <= 1'b0;
      s6_forward_older <= 1'b0;
    end else begin
      s5_valid <= queue_pop;
      s5_checked <= read_en;
      s6_valid <= s5_valid;
      s6_checked <= s5_checked;
      // forward compares one cycle early: against the message now in E6 (the next
      // result) and the latest result (the one after)
      s6_forward_recent <= s5_checked && s6_checked &&
                           s5_msg[MSG_ROW_LO +: 7] == s6_msg[MSG_ROW_LO +: 7];
      s6_forward_older <= s5_checked && recent_valid &&
                          s5_msg[MSG_ROW_LO +: 7] == recent_row;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      s5_msg <= head;
    end
    // Two tests that need only the message are decoded a stage early, off the path
    // to the entry update. Row bit 0 set is device-attached memory, for CXL.mem only.
    if (s5_valid) begin
      s6_msg <= s5_msg;
      request_snoop <= s5_msg[MSG_REQ_CHAN_LO +: 2] == CH_H2D &&
                       (s5_msg[MSG_REQ_OP_LO +: 5] == OP_SNP_INV || s5_msg[MSG_REQ_OP_LO +: 5] == OP_SNP_DATA);
      wrong_memory <= s5_msg[MSG_KIND_LO +: 3] == KIND_REQUEST &&
                      (role ? (s5_msg[MSG_CHAN_LO +: 2] == CH_H2D) == s5_msg[MSG_ROW_LO] : s5_msg[MSG_ROW_LO]);
    end
    if (s5_checked) begin
      s6_entry <= read_data;
    end
  end

  // E6 to E7: forward, newest first, then the check
  logic [63:0] entry;

  always_comb begin
    if (s6_forward_recent) begin
      entry = recent_entry;
    end else if (s6_forward_older) begin
      entry = older_entry;
    end else begin
      entry = s6_entry;
    end
    // bits between the grant tag and the signature are never written, so they are
    // dropped here and their forward registers fall away
    entry[DIR_SIG_LO-1:DIR_GRANT_TAG_LO+8] = '0;
  end

  logic [2:0]  kind;
  logic [1:0]  chan;
  logic [4:0]  op;
  logic [7:0]  tag;
  logic [13:0] line;
  logic [31:0] sig;
  logic [4:0]  request_op;
  logic [1:0]  request_chan;

  assign kind = s6_msg[MSG_KIND_LO +: 3];
  assign chan = s6_msg[MSG_CHAN_LO +: 2];
  assign op = s6_msg[MSG_OP_LO +: 5];
  assign tag = s6_msg[MSG_TAG_LO +: 8];
  assign line = s6_msg[MSG_LINE_LO +: 14];
  assign sig = s6_msg[MSG_SIG_LO +: 32];
  assign request_op = s6_msg[MSG_REQ_OP_LO +: 5];
  assign request_chan = s6_msg[MSG_REQ_CHAN_LO +: 2];

  logic [1:0]  dev;
  logic [1:0]  host;
  logic        snoop_open;
  logic        grant_pending;
  logic [1:0]  grant_op;
  logic [7:0]  grant_tag;
  logic [31:0] line_sig;

  assign dev = entry[DIR_DEV_LO +: 2];
  assign host = entry[DIR_HOST_LO +: 2];
  assign snoop_open = entry[DIR_SNOOP_OPEN];
  assign grant_pending = entry[DIR_GRANT_PENDING];
  assign grant_op = entry[DIR_GRANT_OP_LO +: 2];
  assign grant_tag = entry[DIR_GRANT_TAG_LO +: 8];
  assign line_sig = entry[DIR_SIG_LO +: 32];

  logic        dev_se;
  logic [63:0] next_entry;
  logic        write;
  logic        close;
  logic        illegal;
  logic        lost;
  logic        stale;
  logic        answer;
  logic [1:0]  answer_chan;
  logic [4:0]  answer_op;
  logic [7:0]  answer_tag;
  logic [15:0] answer_line;
  logic        answer_data;

  logic        held_dirty;

  assign dev_se = dev == DEV_S || dev == DEV_E;
  assign held_dirty = grant_pending && grant_op == 2'b11;

  always_comb begin
    logic close_snoop;
    logic match;
    next_entry = entry;
    write = 1'b0;
    close = 1'b0;
    illegal = 1'b0;
    lost = 1'b0;
    stale = 1'b0;
    answer = 1'b0;
    answer_chan = CH_H2D;
    answer_op = '0;
    answer_tag = tag;
    answer_line = '0;
    answer_data = 1'b0;
    close_snoop = 1'b0;
    match = 1'b0;

    unique case (kind)
      KIND_SNOOP_ISSUE: begin
        // recorded before it is sent, then sent as a response slot
        write = 1'b1;
        next_entry[DIR_SNOOP_OPEN] = 1'b1;
        next_entry[DIR_SNOOP_TAG_LO +: 8] = tag;
        answer = 1'b1;
        answer_chan = CH_H2D;
        answer_op = op;
        answer_line = {2'b00, line};
      end

      KIND_TIMEOUT: begin
        lost = 1'b1;
        close = 1'b1;
        close_snoop = request_snoop;
        write = request_snoop;
      end

      KIND_REQUEST: begin
        write = 1'b1;
        answer = 1'b1;
        if (!role) begin
          // peer device requests; with a snoop open the grant waits for its answer
          answer_chan = CH_H2D;
          unique case (op)
            OP_RD_SHARED: begin
              illegal = dev != DEV_I;
              next_entry[DIR_DEV_LO +: 2] = DEV_S;
              answer_op = OP_GO_S;
              answer_data = 1'b1;
            end
            OP_RD_OWN: begin
              illegal = dev != DEV_I && dev != DEV_S;
              next_entry[DIR_DEV_LO +: 2] = DEV_E;
              answer_op = OP_GO_E;
              answer_data = 1'b1;
            end
            OP_CLEAN_EVICT: begin
              illegal = !dev_se;
              next_entry[DIR_DEV_LO +: 2] = DEV_I;
              answer_op = OP_GO_I;
            end
            default: begin
              illegal = dev != DEV_E && dev != DEV_M;
              next_entry[DIR_DEV_LO +: 2] = DEV_I;
              next_entry[DIR_SIG_LO +: 32] = sig;
              answer_op = OP_GO_I;
            end
          endcase
          // a second request on a line with a held grant is answered at once
          if (grant_pending) begin
            illegal = 1'b1;
          end else if (snoop_open) begin
            // A held DirtyEvict writes its signature now, because the held-grant
            // fields have no room for it. Grant code 3 marks it, so that the snoop
            // answer's data cannot replace it before the release.
            answer = 1'b0;
            next_entry[DIR_DEV_LO +: 2] = dev;
            next_entry[DIR_GRANT_PENDING] = 1'b1;
            next_entry[DIR_GRANT_OP_LO +: 2] = {answer_op[1], answer_op[0] | op == OP_DIRTY_EVICT};
            next_entry[DIR_GRANT_TAG_LO +: 8] = tag;
          end
        end else if (chan == CH_H2D) begin
          // peer host snoops, always legal
          answer_chan = CH_D2H;
          if (dev == DEV_I) begin
            answer_op = OP_RSP_I_HIT_I;
          end else if (dev == DEV_M) begin
            answer_op = OP_RSP_I_FWD_M;
            answer_data = 1'b1;
          end else if (op == OP_SNP_INV) begin
            answer_op = OP_RSP_I_HIT_SE;
          end else begin
            answer_op = OP_RSP_S_HIT_SE;
          end
          if (op == OP_SNP_DATA && dev_se) begin
            next_entry[DIR_DEV_LO +: 2] = DEV_S;
          end else begin
            next_entry[DIR_DEV_LO +: 2] = DEV_I;
          end
        end else begin
          // peer host memory requests
          answer_chan = CH_S2M;
          unique case (op)
            OP_MEM_RD_S: begin
              illegal = host != HOST_I && host != HOST_S;
              next_entry[DIR_HOST_LO +: 2] = HOST_S;
              answer_op = OP_MEM_DATA;
              answer_data = 1'b1;
            end
            OP_MEM_RD_A: begin
              illegal = host != HOST_I && host != HOST_S;
              next_entry[DIR_HOST_LO +: 2] = HOST_A;
              answer_op = OP_MEM_DATA;
              answer_data = 1'b1;
            end
            OP_MEM_WR: begin
              illegal = host != HOST_S && host != HOST_A;
              next_entry[DIR_HOST_LO +: 2] = HOST_I;
              next_entry[DIR_SIG_LO +: 32] = sig;
              answer_op = OP_CMP;
            end
            default: begin
              illegal = host != HOST_S && host != HOST_A;
              next_entry[DIR_HOST_LO +: 2] = HOST_I;
              answer_op = OP_CMP;
            end
          endcase
        end
        // a request on a line of the other memory changes nothing and is not answered
        if (wrong_memory) begin
          next_entry = entry;
          write = 1'b0;
          answer = 1'b0;
          illegal = 1'b1;
        end
      end

      KIND_COMPLETION: begin
        close = 1'b1;
        close_snoop = request_snoop;
        if (!role && chan == CH_D2H) begin
          // snoop responses to the engine's snoops
          write = request_snoop;
          if (!request_snoop || !snoop_open) begin
            lost = 1'b1;
          end else begin
            unique case (op)
              OP_RSP_I_HIT_I: begin
                illegal = dev == DEV_M;
                next_entry[DIR_DEV_LO +: 2] = DEV_I;
              end
              OP_RSP_I_HIT_SE: begin
                illegal = !dev_se;
                next_entry[DIR_DEV_LO +: 2] = DEV_I;
              end
              OP_RSP_S_HIT_SE: begin
                illegal = !dev_se || request_op != OP_SNP_DATA;
                next_entry[DIR_DEV_LO +: 2] = DEV_S;
              end
              default: begin
                illegal = dev != DEV_E && dev != DEV_M;
                next_entry[DIR_DEV_LO +: 2] = DEV_I;
                if (!held_dirty) begin
                  next_entry[DIR_SIG_LO +: 32] = sig;
                end
              end
            endcase
          end
        end else if (!role) begin
          // memory completions; the signature field holds the MemWr data's
          if (op == OP_CMP) begin
            match = request_chan == CH_M2S && (request_op == OP_MEM_WR || request_op == OP_MEM_INV);
            illegal = !match || (host != HOST_S && host != HOST_A);
            if (match) begin
              next_entry[DIR_HOST_LO +: 2] = HOST_I;
              if (request_op == OP_MEM_WR) begin
                next_entry[DIR_SIG_LO +: 32] = sig;
              end
            end
          end else begin
            match = request_chan == CH_M2S && (request_op == OP_MEM_RD_S || request_op == OP_MEM_RD_A);
            illegal = !match;
            stale = match && sig != line_sig;
            if (match) begin
              next_entry[DIR_HOST_LO +: 2] = request_op == OP_MEM_RD_A ? HOST_A : HOST_S;
            end
          end
          write = match || request_snoop;
        end else begin
          // grants for the engine's D2H requests; GO_I carries the DirtyEvict data's signature
          unique case (op)
            OP_GO_S: begin
              match = request_chan == CH_D2H && request_op == OP_RD_SHARED;
              stale = match && sig != line_sig;
              next_entry[DIR_DEV_LO +: 2] = match ? DEV_S : dev;
            end
            OP_GO_E: begin
              match = request_chan == CH_D2H && (request_op == OP_RD_SHARED || request_op == OP_RD_OWN);
              stale = match && sig != line_sig;
              next_entry[DIR_DEV_LO +: 2] = match ? DEV_E : dev;
            end
            default: begin
              match = request_chan == CH_D2H && (request_op == OP_CLEAN_EVICT || request_op == OP_DIRTY_EVICT);
              next_entry[DIR_DEV_LO +: 2] = match ? DEV_I : dev;
              if (match && request_op == OP_DIRTY_EVICT) begin
                next_entry[DIR_SIG_LO +: 32] = sig;
              end
            end
          endcase
          illegal = !match;
          write = match;
        end
      end

      default: begin
      end
    endcase

    // closing a snoop releases a held grant, which takes the granted state
    if (close_snoop) begin
      next_entry[DIR_SNOOP_OPEN] = 1'b0;
      if (grant_pending) begin
        next_entry[DIR_GRANT_PENDING] = 1'b0;
        if (grant_op[1]) begin
          next_entry[DIR_DEV_LO +: 2] = DEV_I;
        end else begin
          next_entry[DIR_DEV_LO +: 2] = grant_op[0] ? DEV_E : DEV_S;
        end
        answer = 1'b1;
        answer_chan = CH_H2D;
        answer_op = {3'b010, grant_op[1], grant_op[0] & !grant_op[1]};
        answer_tag = grant_tag;
        answer_line = '0;
        answer_data = !grant_op[1];
      end
    end
  end

  // directory write-back sampled at E7, from the same logic as the result register
  assign write_en = sweep_active || (s6_checked && write);
  assign write_addr = sweep_active ? sweep_row : line[10:4];
  assign write_data = sweep_active ? '0 : next_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= s6_checked;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_checked) begin
      recent_row <= line[10:4];
      recent_entry <= next_entry;
    end
    older_entry <= recent_entry;
  end

  // verdict and results, E7
  logic [1:0] verdict_class;

  always_comb begin
    if (kind == KIND_VERDICT) begin
      verdict_class = s6_msg[MSG_CLASS_LO +: 2];
    end else if (illegal) begin
      verdict_class = VIOL_ILLEGAL;
    end else if (lost) begin
      verdict_class = VIOL_LOST;
    end else begin
      verdict_class = VIOL_STALE;
    end
  end

  // the mark follows the line's memory, not the role, so that it stays right
  // across a role change: cache lines mark the device copy, memory lines the
  // host copy
  logic [1:0] held_class;

  always_comb begin
    if (!s6_msg[MSG_ROW_LO]) begin
      unique case (next_entry[DIR_DEV_LO +: 2])
        DEV_I: held_class = HELD_NONE;
        DEV_S: held_class = HELD_SHARED;
        default: held_class = HELD_OWNED;
      endcase
    end else begin
      unique case (next_entry[DIR_HOST_LO +: 2])
        HOST_I: held_class = HELD_NONE;
        HOST_S: held_class = HELD_SHARED;
        default: held_class = HELD_OWNED;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_we <= 1'b0;
      resp_valid <= 1'b0;
      viol_valid <= 1'b0;
      dir_update <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      mark_we <= s6_checked;
      resp_valid <= s6_checked && answer;
      viol_valid <= s6_valid && (kind == KIND_VERDICT || illegal || lost || stale);
      dir_update <= s6_checked && write;
      // a timed-out tag stays allocated; the table frees it when its late answer comes
      close_valid <= s6_checked && close && kind != KIND_TIMEOUT;
    end
  end

  // a timeout is logged with the lost request's channel and opcode
  always_ff @(posedge clk) begin
    if (s6_valid) begin
      mark_open_clear <= close;
      mark_held <= held_class;
      resp_word[RESP_CHAN_LO +: 2] <= answer_chan;
      resp_word[RESP_OP_LO +: 5] <= answer_op;
      resp_word[RESP_TAG_LO +: 8] <= answer_tag;
      resp_word[RESP_LINE_LO +: 16] <= answer_line;
      resp_word[RESP_SIG_LO +: 32] <= answer_data ? next_entry[DIR_SIG_LO +: 32] : 32'd0;
      viol_word <= {1'b1, verdict_class,
                    kind == KIND_TIMEOUT ? request_chan : chan,
                    kind == KIND_TIMEOUT ? request_op : op,
                    tag, line};
    end
  end

  // row and tag share the violation word's flops
  assign mark_row = viol_word[10:4];
  assign close_tag = viol_word[21:14];

  // region 3 activity: a message in the queue or the pipeline, or a result still on
  // the outputs
  assign busy = queue_count != '0 || s5_valid || s6_valid || mark_we || viol_valid;

endmodule
