module cce_rx_buffer
  import cce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   role,

  input  logic [SLOTS-1:0]       slot_accept,
  input  logic [SLOTS*2-1:0]     slot_chan,
  input  logic [SLOTS*5-1:0]     slot_op,
  input  logic [SLOTS*8-1:0]     slot_tag,
  input  logic [SLOTS*16-1:0]    slot_line,
  input  logic [SLOTS*64-1:0]    slot_data,

  output logic [SLOTS-1:0]       head_valid,
  output logic [SLOTS*2-1:0]     head_chan,
  output logic [SLOTS*5-1:0]     head_op,
  output logic [SLOTS*8-1:0]     head_tag,
  output logic [SLOTS*16-1:0]    head_line,
  output logic [SLOTS*32-1:0]    head_sig,
  output logic [SLOTS-1:0]       head_lookup,
  input  logic [2:0]             read_count,

  output logic [CREDIT_BITS-1:0] return_credit,
  output logic                   busy
);

  localparam int DEPTH = RX_BUFFER_SLOTS;
  localparam int ROW_COUNT = DEPTH / SLOTS;
  localparam int ROW_PTR_BITS = $clog2(ROW_COUNT);
  localparam int PTR_BITS = ROW_PTR_BITS + 2;

  // entry: lookup, signature, line[15:14] nonzero, line[13:0], tag, opcode, channel
  // (head_line carries the flag in bit 14, which the pool check reads)
  localparam int ENTRY_BITS = 63;

  // slot position p sits in column p mod 4, row p / 4; a position holds a message
  // while its full bit is set, so no occupancy count is kept. A pointer is
  // {row, column}, and the row wraps at ROW_COUNT.
  logic [ENTRY_BITS-1:0]   entries [SLOTS][ROW_COUNT];
  logic [ROW_COUNT-1:0]    full [SLOTS];
  logic [PTR_BITS-1:0]     head;
  logic [PTR_BITS-1:0]     tail;

  function automatic logic [ROW_PTR_BITS-1:0] row_step(input logic [ROW_PTR_BITS-1:0] row);
    row_step = (row == ROW_PTR_BITS'(ROW_COUNT - 1)) ? '0 : row + 1'b1;
  endfunction

  function automatic logic [PTR_BITS-1:0] pointer_add(input logic [PTR_BITS-1:0] pointer, input logic [2:0] n);
    logic [2:0] column;
    column = {1'b0, pointer[1:0]} + n;
    pointer_add = {column[2] ? row_step(pointer[PTR_BITS-1:2]) : pointer[PTR_BITS-1:2], column[1:0]};
  endfunction

  // row of column c at or after the pointer
  function automatic logic [ROW_PTR_BITS-1:0] column_row(input logic [PTR_BITS-1:0] pointer, input logic [1:0] c);
    column_row = (c < pointer[1:0]) ? row_step(pointer[PTR_BITS-1:2]) : pointer[PTR_BITS-1:2];
  endfunction

  // completions of the engine's own requests need a table lookup
  function automatic logic needs_lookup(input logic device, input logic [1:0] chan, input logic [4:0] op);
    if (!device) begin
      needs_lookup = (chan == CH_D2H && op >= OP_RSP_I_HIT_I && op <= OP_RSP_I_FWD_M) ||
                     (chan == CH_S2M && (op == OP_CMP || op == OP_MEM_DATA));
    end else begin
      needs_lookup = chan == CH_H2D && op >= OP_GO_S && op <= OP_GO_I;
    end
  endfunction

  // write side: the accepted slot of rank n goes to position tail + n. The
  // rank is kept one-hot and the offset of each column from the tail is a
  // register, so the column select is an and-or of the accept bits.
  logic [ENTRY_BITS-1:0]   new_entry [SLOTS];
  logic [SLOTS-1:0]        rank_hot [SLOTS];
  logic [2:0]              write_count;
  logic [SLOTS-1:0]        column_offset [SLOTS];
  logic [SLOTS-1:0]        column_write;
  logic [ENTRY_BITS-1:0]   column_data [SLOTS];

  always_comb begin
    logic [SLOTS-1:0] hot;
    hot = SLOTS'(1);
    write_count = 3'd0;
    for (int k = 0; k < SLOTS; k++) begin
      new_entry[k] = {needs_lookup(role, slot_chan[k*2 +: 2], slot_op[k*5 +: 5]),
                      signature(slot_data[k*64 +: 64]),
                      slot_line[k*16+14 +: 2] != 2'd0,
                      slot_line[k*16 +: 14],
                      slot_tag[k*8 +: 8],
                      slot_op[k*5 +: 5],
                      slot_chan[k*2 +: 2]};
      rank_hot[k] = hot;
      if (slot_accept[k]) begin
        hot = {hot[SLOTS-2:0], 1'b0};
        write_count = write_count + 3'd1;
      end
    end
  end

  // ranks are distinct, so the column data is an and-or of the slots
  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      logic [SLOTS-1:0] select;
      for (int k = 0; k < SLOTS; k++) begin
        select[k] = slot_accept[k] && (rank_hot[k] & column_offset[c]) != '0;
      end
      column_write[c] = select != '0;
      column_data[c] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        column_data[c] = column_data[c] | ({ENTRY_BITS{select[k]}} & new_entry[k]);
      end
    end
  end

  // write row of each column, one-hot, kept in step with the tail
  logic [ROW_COUNT-1:0] tail_row [SLOTS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < SLOTS; c++) begin
      for (int r = 0; r < ROW_COUNT; r++) begin
        if (column_write[c] && tail_row[c][r]) begin
          entries[c][r] <= column_data[c];
        end
      end
    end
  end

  // read side, in two copies: a one-hot position select per head position
  // serves the take decision and the credit return, the binary row per column
  // and a one-hot column per head position the message fields
  logic [ROW_PTR_BITS-1:0] read_row [SLOTS];
  logic [DEPTH-1:0]        pick [SLOTS];
  logic [DEPTH-1:0]        full_position;
  logic [SLOTS-1:0]        rotate [SLOTS];

  logic [ENTRY_BITS-1:0] column_head [SLOTS];
  logic [ENTRY_BITS-1:0] head_entry [SLOTS];
  logic [ENTRY_BITS-1:0] early_entry [SLOTS];

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      full_position[p] = full[p % SLOTS][p / SLOTS];
    end
    for (int c = 0; c < SLOTS; c++) begin
      column_head[c] = entries[c][read_row[c]];
    end
    for (int k = 0; k < SLOTS; k++) begin
      head_entry[k] = '0;
      for (int c = 0; c < SLOTS; c++) begin
        head_entry[k] = head_entry[k] | ({ENTRY_BITS{rotate[k][c]}} & column_head[c]);
      end
      early_entry[k] = '0;
      for (int p = 0; p < DEPTH; p++) begin
        early_entry[k] = early_entry[k] | ({ENTRY_BITS{pick[k][p]}} & entries[p % SLOTS][p / SLOTS]);
      end
      head_valid[k] = (pick[k] & full_position) != '0;
      head_chan[k*2 +: 2] = head_entry[k][1:0];
      head_op[k*5 +: 5] = head_entry[k][6:2];
      head_tag[k*8 +: 8] = early_entry[k][14:7];
      head_line[k*16 +: 16] = {1'b0, head_entry[k][29:15]};
      head_sig[k*32 +: 32] = head_entry[k][61:30];
      head_lookup[k] = early_entry[k][62];
    end
  end

  // pointer options are formed ahead of the late read and write counts
  logic [PTR_BITS-1:0]     head_option [SLOTS+1];
  logic [ROW_PTR_BITS-1:0] row_option [SLOTS+1][SLOTS];
  logic [PTR_BITS-1:0]     tail_option [SLOTS+1];
  logic [ROW_COUNT-1:0]    tail_row_option [SLOTS+1][SLOTS];
  logic [SLOTS-1:0]        offset_option [SLOTS+1][SLOTS];
  logic [DEPTH-1:0]        pick_option [SLOTS+1][SLOTS];
  logic [SLOTS-1:0]        rotate_option [SLOTS+1][SLOTS];

  always_comb begin
    for (int n = 0; n <= SLOTS; n++) begin
      head_option[n] = pointer_add(head, 3'(n));
      tail_option[n] = pointer_add(tail, 3'(n));
      for (int k = 0; k < SLOTS; k++) begin
        pick_option[n][k] = (pick[k] << n) | (pick[k] >> (DEPTH - n));
      end
      for (int c = 0; c < SLOTS; c++) begin
        row_option[n][c] = column_row(head_option[n], 2'(c));
        rotate_option[n][c] = SLOTS'(1) << 2'(head_option[n][1:0] + 2'(c));
        tail_row_option[n][c] = ROW_COUNT'(1) << column_row(tail_option[n], 2'(c));
        offset_option[n][c] = SLOTS'(1) << 2'(2'(c) - tail_option[n][1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      for (int c = 0; c < SLOTS; c++) begin
        read_row[c] <= '0;
        pick[c] <= DEPTH'(1) << c;
        rotate[c] <= SLOTS'(1) << c;
        tail_row[c] <= ROW_COUNT'(1);
        column_offset[c] <= SLOTS'(1) << c;
      end
    end else begin
      head <= head_option[read_count];
      tail <= tail_option[write_count];
      for (int c = 0; c < SLOTS; c++) begin
        read_row[c] <= row_option[read_count][c];
        pick[c] <= pick_option[read_count][c];
        rotate[c] <= rotate_option[read_count][c];
        tail_row[c] <= tail_row_option[write_count][c];
        column_offset[c] <= offset_option[write_count][c];
      end
    end
  end

  // full bits: set on write, cleared when the position is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < SLOTS; c++) begin
        full[c] <= '0;
      end
    end else begin
      for (int p = 0; p < DEPTH; p++) begin
        logic read;
        read = 1'b0;
        for (int k = 0; k < SLOTS; k++) begin
          read = read || (pick[k][p] && 3'(k) < read_count);
        end
        if (column_write[p % SLOTS] && tail_row[p % SLOTS][p / SLOTS]) begin
          full[p % SLOTS][p / SLOTS] <= 1'b1;
        end else if (read) begin
          full[p % SLOTS][p / SLOTS] <= 1'b0;
        end
      end
    end
  end

  // one credit per message leaving, returned by the port a cycle later; the counts
  // for every read count are formed first and the late read count picks one
  logic [3:0] returned_option [SLOTS+1][4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      returned_option[0][c] = 4'd0;
      for (int k = 0; k < SLOTS; k++) begin
        returned_option[k+1][c] = returned_option[k][c] + 4'(early_entry[k][1:0] == 2'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_credit <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        return_credit[c*4 +: 4] <= returned_option[read_count][c];
      end
    end
  end

  // region 2 activity: a message is held or a credit return is still registered
  logic any_full;

  always_comb begin
    any_full = 1'b0;
    for (int c = 0; c < SLOTS; c++) begin
      any_full = any_full | (full[c] != '0);
    end
  end

  assign busy = any_full || return_credit != '0;

endmodule
