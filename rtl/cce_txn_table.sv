module cce_txn_table
  import cce_pkg::*;
#(
  parameter int NUM_BANKS = 8
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sweep_active,
  input  logic [6:0]             sweep_row,
  input  logic [15:0]            timeout_tick,

  output logic                   alloc_ready,
  output logic [7:0]             alloc_tag,
  input  logic                   open_valid,
  input  logic [63:0]            open_entry,

  input  logic [1:0]             lookup_ren,
  input  logic [13:0]            lookup_row,
  input  logic                   lookup_done,
  output logic [1:0]             lookup_open,
  output logic [127:0]           lookup_data,

  output logic                   timeout_valid,
  output logic [7:0]             timeout_tag,
  input  logic                   timeout_take,

  input  logic [NUM_BANKS-1:0]   close_valid,
  input  logic [NUM_BANKS*8-1:0] close_tag,

  output logic [8:0]             open_tags,
  output logic                   r4_busy
);

  // lowest set bit, log-depth
  function automatic logic [5:0] lowest_set_64(input logic [63:0] vector);
    logic       found [128];
    logic [5:0] index [128];
    for (int i = 0; i < 64; i++) begin
      found[64+i] = vector[i];
      index[64+i] = 6'(i);
    end
    for (int n = 63; n >= 1; n--) begin
      found[n] = found[2*n] || found[2*n+1];
      index[n] = found[2*n] ? index[2*n] : index[2*n+1];
    end
    lowest_set_64 = index[1];
  endfunction

  function automatic logic [6:0] lowest_set_128(input logic [127:0] vector);
    logic       found [256];
    logic [6:0] index [256];
    for (int i = 0; i < 128; i++) begin
      found[128+i] = vector[i];
      index[128+i] = 7'(i);
    end
    for (int n = 127; n >= 1; n--) begin
      found[n] = found[2*n] || found[2*n+1];
      index[n] = found[2*n] ? index[2*n] : index[2*n+1];
    end
    lowest_set_128 = index[1];
  endfunction

  // tag state in flops
  logic [255:0] open_bits;
  logic [255:0] busy_bits;
  logic [255:0] lost_bits;
  logic [1:0]   age [256];

  // table SRAMs, written a cycle after the open
  logic [1:0]  write_en;
  logic [6:0]  write_row;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= 2'b00;
    end else if (sweep_active) begin
      write_en <= 2'b11;
    end else begin
      write_en <= {open_valid && alloc_tag[0], open_valid && !alloc_tag[0]};
    end
  end

  // rows are cleared by the reset sweep so that a stray completion reads a defined line
  always_ff @(posedge clk) begin
    if (sweep_active) begin
      write_row <= sweep_row;
      write_data <= '0;
    end else if (open_valid) begin
      write_row <= alloc_tag[7:1];
      write_data <= open_entry;
    end
  end

  cce_ram_2p_128x64 u_txn_even (
    .clk        (clk),
    .read_en    (lookup_ren[0]),
    .read_addr  (lookup_row[6:0]),
    .read_data  (lookup_data[63:0]),
    .write_en   (write_en[0]),
    .write_addr (write_row),
    .write_data (write_data)
  );

  cce_ram_2p_128x64 u_txn_odd (
    .clk        (clk),
    .read_en    (lookup_ren[1]),
    .read_addr  (lookup_row[13:7]),
    .read_data  (lookup_data[127:64]),
    .write_en   (write_en[1]),
    .write_addr (write_row),
    .write_data (write_data)
  );

  // lookup in E2: the open bit is read and cleared when the group moves to E3
  logic [1:0] lookup_pending;
  logic [1:0] pending_timeout;
  logic [6:0] pending_row [2];
  logic [7:0] pending_tag [2];

  // A timeout can outlive its request: the answer, on time or late, frees the
  // tag, and a new request may open it before the timeout leaves E2. Such a
  // timeout is cancelled, at the take or while it waits, so that the crossbar
  // drops it as one that its answer overtook.
  logic       offer_reopened;
  logic [1:0] pending_reopened;

  assign offer_reopened = open_valid && alloc_tag == timeout_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 2'b00;
      pending_timeout <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (lookup_ren[h]) begin
          lookup_pending[h] <= !(timeout_take && timeout_tag[0] == 1'(h) && offer_reopened);
          pending_timeout[h] <= timeout_take && timeout_tag[0] == 1'(h);
        end else if (lookup_done || (pending_timeout[h] && pending_reopened[h])) begin
          lookup_pending[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (lookup_ren[h]) begin
        pending_row[h] <= lookup_row[h*7 +: 7];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pending_tag[h] = {pending_row[h], 1'(h)};
      pending_reopened[h] = open_valid && alloc_tag == pending_tag[h];
      lookup_open[h] = lookup_pending[h] && open_bits[pending_tag[h]];
    end
  end

  logic [1:0] lookup_close;
  assign lookup_close = lookup_done ? lookup_open : 2'b00;

  // timeout tick; the counter holds the cycle count plus one so that no adder sits
  // ahead of the compare
  logic [15:0] tick_count;
  logic        tick;

  // compare as a tree of greater and equal pairs, so the tick reaches the ages early
  function automatic logic at_least(input logic [15:0] a, input logic [15:0] b);
    logic greater [32];
    logic equal [32];
    for (int i = 0; i < 16; i++) begin
      greater[16+i] = a[i] && !b[i];
      equal[16+i] = a[i] == b[i];
    end
    for (int n = 15; n >= 1; n--) begin
      greater[n] = greater[2*n+1] || (equal[2*n+1] && greater[2*n]);
      equal[n] = equal[2*n+1] && equal[2*n];
    end
    at_least = greater[1] || equal[1];
  endfunction

  assign tick = timeout_tick != '0 && at_least(tick_count, timeout_tick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 16'd1;
    end else if (tick || timeout_tick == '0) begin
      tick_count <= 16'd1;
    end else begin
      tick_count <= tick_count + 16'd1;
    end
  end

  // tag decodes, two nibbles per tag and one product per tag
  function automatic logic [255:0] tag_decode(input logic valid, input logic [7:0] tag);
    logic [15:0] high;
    logic [15:0] low;
    high = valid ? 16'd1 << tag[7:4] : 16'd0;
    low = 16'd1 << tag[3:0];
    for (int t = 0; t < 256; t++) begin
      tag_decode[t] = high[t/16] && low[t%16];
    end
  endfunction

  logic [255:0] opening;
  logic [255:0] closed;
  logic [255:0] looked_up;
  logic [255:0] taken;
  logic [255:0] late;

  // Each tag tests its own bits at the lookup, so no table-wide select is needed.
  // A tag declared lost keeps its busy bit, and its lost bit marks it retired once
  // the timeout has looked it up. The late answer finds it retired and frees it, so
  // that the tag is never reused while that answer can still arrive.
  always_comb begin
    opening = tag_decode(open_valid, alloc_tag);
    taken = tag_decode(timeout_take, timeout_tag);
    looked_up = tag_decode(lookup_done && lookup_pending[0], pending_tag[0]) |
                tag_decode(lookup_done && lookup_pending[1], pending_tag[1]);
    for (int t = 0; t < 256; t++) begin
      late[t] = looked_up[t] && !open_bits[t] && lost_bits[t] && !pending_timeout[t%2];
    end
    closed = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      closed = closed | tag_decode(close_valid[b], close_tag[b*8 +: 8]);
    end
  end

  // tag state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_bits <= '0;
      busy_bits <= '0;
      lost_bits <= '0;
      for (int t = 0; t < 256; t++) begin
        age[t] <= 2'd0;
      end
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (opening[t]) begin
          open_bits[t] <= 1'b1;
          busy_bits[t] <= 1'b1;
          lost_bits[t] <= 1'b0;
          age[t] <= 2'd0;
        end else begin
          if (closed[t] || late[t]) begin
            busy_bits[t] <= 1'b0;
          end
          // A tick between the take and the lookup can offer the tag again. That
          // second take comes after the lookup and must not clear the retired mark.
          if (looked_up[t]) begin
            open_bits[t] <= 1'b0;
            lost_bits[t] <= pending_timeout[t%2] && (open_bits[t] || lost_bits[t]);
          end else if (taken[t] && open_bits[t]) begin
            lost_bits[t] <= 1'b0;
          end else if (tick && open_bits[t]) begin
            if (age[t] == 2'd3) begin
              lost_bits[t] <= 1'b1;
            end else begin
              age[t] <= age[t] + 2'd1;
            end
          end
        end
      end
    end
  end

  // the count follows the open bits a cycle late
  logic       opened;
  logic [1:0] lookup_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened <= 1'b0;
      lookup_closed <= 2'b00;
      open_tags <= '0;
    end else begin
      opened <= open_valid;
      lookup_closed <= lookup_close;
      open_tags <= open_tags + {8'd0, opened} - {8'd0, lookup_closed[0]} - {8'd0, lookup_closed[1]};
    end
  end

  // expired tag waiting for injection; one quarter of the tags is searched per cycle
  // to keep the search short, and the offered tag is masked from it through a
  // registered one-hot copy
  logic [1:0]  quarter;
  logic [63:0] expired;
  logic [5:0]  expired_index;
  logic [63:0] offered;

  always_comb begin
    unique case (quarter)
      2'd0: expired = open_bits[63:0] & lost_bits[63:0];
      2'd1: expired = open_bits[127:64] & lost_bits[127:64];
      2'd2: expired = open_bits[191:128] & lost_bits[191:128];
      default: expired = open_bits[255:192] & lost_bits[255:192];
    endcase
    if (timeout_valid && timeout_tag[7:6] == quarter) begin
      expired = expired & ~offered;
    end
    expired_index = lowest_set_64(expired);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter <= '0;
      timeout_valid <= 1'b0;
      timeout_tag <= '0;
    end else begin
      quarter <= quarter + 2'd1;
      if (!timeout_valid || timeout_take) begin
        timeout_valid <= expired != '0;
        timeout_tag <= {quarter, expired_index};
      end
      // A standing offer whose tag opens again is withdrawn. A take in that
      // cycle leaves the next offer to the search's next pass.
      if (timeout_valid && offer_reopened) begin
        timeout_valid <= 1'b0;
      end
    end
  end

  // the search reaches the offered tag's quarter again four cycles after the offer,
  // so the decode may follow the offered tag by a cycle
  always_ff @(posedge clk) begin
    offered <= 64'd1 << timeout_tag[5:0];
  end

  // free tag search per half; halves alternate after each open, so a half's candidate
  // is dropped when used and found again from the busy bits in the following cycle
  logic       next_half;
  logic [1:0] candidate_valid;
  logic [6:0] candidate_row [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_half <= 1'b0;
      candidate_valid <= 2'b00;
      candidate_row[0] <= '0;
      candidate_row[1] <= '0;
    end else begin
      if (open_valid) begin
        next_half <= !next_half;
      end
      for (int h = 0; h < 2; h++) begin
        logic [127:0] free;
        for (int r = 0; r < 128; r++) begin
          free[r] = !busy_bits[2*r+h];
        end
        candidate_valid[h] <= free != '0 && !(open_valid && next_half == 1'(h));
        candidate_row[h] <= lowest_set_128(free);
      end
    end
  end

  assign alloc_ready = candidate_valid[next_half];
  assign alloc_tag = {candidate_row[next_half], next_half};

  // region 4 activity: a lookup waits in E2, a table write is pending, an expired tag
  // waits for injection, or a tag is open while the timeout runs
  assign r4_busy = lookup_pending != 2'b00 || write_en != 2'b00 || timeout_valid ||
                   (open_tags != '0 && timeout_tick != '0) || (open_bits & lost_bits) != '0;

endmodule
