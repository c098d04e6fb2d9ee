module cce_rx_port
  import cce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [FLIT_BITS-1:0]   rx_flit,
  input  logic                   rx_valid,
  output logic [CREDIT_BITS-1:0] rx_credit,

  input  logic                   role,
  input  logic                   sweep_done,
  input  logic [CREDIT_BITS-1:0] return_credit,
  input  logic                   pipeline_busy,
  output logic                   check_role,

  output logic [SLOTS-1:0]       slot_accept,
  output logic [SLOTS*2-1:0]     slot_chan,
  output logic [SLOTS*5-1:0]     slot_op,
  output logic [SLOTS*8-1:0]     slot_tag,
  output logic [SLOTS*16-1:0]    slot_line,
  output logic [SLOTS*64-1:0]    slot_data,
  output logic                   rx_accept
);

  // the header and the zero field of each slot are ignored on receive
  logic             flit_valid;
  logic [SLOTS-1:0] slot_valid;

  // input register, no logic ahead of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_valid[k]        <= rx_flit[k*SLOT_BITS+SLOT_VALID];
      slot_chan[k*2 +: 2]  <= rx_flit[k*SLOT_BITS+SLOT_CHAN_LO +: 2];
      slot_op[k*5 +: 5]    <= rx_flit[k*SLOT_BITS+SLOT_OP_LO +: 5];
      slot_tag[k*8 +: 8]   <= rx_flit[k*SLOT_BITS+SLOT_TAG_LO +: 8];
      slot_line[k*16 +: 16] <= rx_flit[k*SLOT_BITS+SLOT_LINE_LO +: 16];
      slot_data[k*64 +: 64] <= rx_flit[k*SLOT_BITS+SLOT_DATA_LO +: 64];
    end
  end

  assign rx_accept = flit_valid;

  // credits held by the link layer, per channel; credit_above[c][n] is
  // credit[c] > n, registered beside the count so that the accept is a mux
  logic [5:0] credit [4];
  logic [3:0] credit_above [4];

  // a slot is taken while its channel has a credit left after the earlier slots
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [1:0] earlier;
      logic [3:0] above;
      earlier = 2'd0;
      for (int j = 0; j < k; j++) begin
        if (slot_valid[j] && slot_chan[j*2 +: 2] == slot_chan[k*2 +: 2]) begin
          earlier = earlier + 2'd1;
        end
      end
      above = credit_above[slot_chan[k*2 +: 2]];
      slot_accept[k] = flit_valid && slot_valid[k] && above[earlier];
    end
  end

  // so the count per channel is the lesser of its slots and its credits
  logic [2:0] accepted_count [4];
  logic [2:0] offered_count [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [2:0] offered;
      offered = 3'd0;
      for (int k = 0; k < SLOTS; k++) begin
        if (flit_valid && slot_valid[k] && slot_chan[k*2 +: 2] == 2'(c)) begin
          offered = offered + 3'd1;
        end
      end
      offered_count[c] = offered;
      accepted_count[c] = credit[c] < {3'd0, offered} ? credit[c][2:0] : offered;
    end
  end

  // initial grant and regrant after a role change, in three cycles because a
  // field carries at most 15
  localparam logic [3:0] GRANT_FIRST = 4'd15;
  localparam logic [3:0] CACHE_SECOND = 4'd15;
  localparam logic [3:0] CACHE_THIRD = 4'(RX_CACHE_CREDITS - 30);
  localparam logic [3:0] MEMORY_SECOND = 4'(RX_MEMORY_CREDITS - 15);

  logic       granted;
  logic       grant_role;
  logic [1:0] grant_step;
  logic [3:0] grant_cache;
  logic [3:0] grant_add [4];
  logic [5:0] in_flight;
  logic       grant_first;
  logic [3:0] cache_mask;
  logic [3:0] memory_mask;
  logic [2:0] accepted_total;
  logic [2:0] returned_total;

  // the in-flight count lags by a cycle; the regrant also waits for both totals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_total <= 3'd0;
      returned_total <= 3'd0;
    end else begin
      accepted_total <= accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3];
      returned_total <= return_credit[2:0] + return_credit[6:4] + return_credit[10:8] + return_credit[14:12];
    end
  end

  // role change
  logic role_last;
  logic regrant_due;
  logic pipeline_idle;
  logic credit_void;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      role_last     <= 1'b0;
      regrant_due   <= 1'b0;
      pipeline_idle <= 1'b1;
    end else begin
      role_last     <= role;
      regrant_due   <= (regrant_due || role != role_last) && !grant_first;
      pipeline_idle <= !pipeline_busy;
    end
  end

  // Credits stop at the edge after the role changes, so a message on an old
  // channel from then on is ignored. Messages taken before are checked and
  // answered in the old role, which check_role holds until the regrant.
  assign credit_void = regrant_due || role != role_last;
  assign check_role = grant_role;

  // the regrant assumes an empty buffer and waits for the banks too, because
  // the checks change role with it
  assign grant_first = sweep_done ||
                       (granted && grant_step == 2'd0 && regrant_due && pipeline_idle &&
                        in_flight == 6'd0 && accepted_total == 3'd0 && returned_total == 3'd0 &&
                        slot_accept == '0 && return_credit == '0);

  // cache channel D2H and memory channel S2M as host, H2D and M2S as device
  always_comb begin
    if (role) begin
      cache_mask = 4'b0010;
      memory_mask = 4'b0100;
    end else begin
      cache_mask = 4'b0001;
      memory_mask = 4'b1000;
    end
  end

  // credits left after the flit, formed for every slot count ahead of the count;
  // taking the lesser of credits and slots is a subtraction that stops at zero
  logic [5:0] credit_option [4][SLOTS+1];
  logic [3:0] above_option [4][SLOTS+1];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n <= SLOTS; n++) begin
        logic [5:0] left;
        left = credit[c] > 6'(n) ? credit[c] - 6'(n) : 6'd0;
        credit_option[c][n] = left + {2'd0, return_credit[c*4 +: 4]} + {2'd0, grant_add[c]};
      end
    end
  end

  // credit_option > m, without the sum: either the credit coming back alone
  // exceeds m, or it is r and the credit left exceeds m - r
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [4:0] back;
      back = {1'd0, return_credit[c*4 +: 4]} + {1'd0, grant_add[c]};
      for (int n = 0; n <= SLOTS; n++) begin
        for (int m = 0; m < 4; m++) begin
          above_option[c][n][m] = back > 5'(m);
          for (int r = 0; r <= m; r++) begin
            above_option[c][n][m] = above_option[c][n][m] || (back == 5'(r) && credit[c] > 6'(n + m - r));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted      <= 1'b0;
      grant_role   <= 1'b0;
      grant_step   <= 2'd0;
      grant_cache  <= 4'd0;
      in_flight    <= 6'd0;
      rx_credit    <= '0;
      for (int c = 0; c < 4; c++) begin
        grant_add[c] <= 4'd0;
        credit[c] <= 6'd0;
        credit_above[c] <= 4'd0;
      end
    end else begin
      in_flight <= in_flight + {3'd0, accepted_total} - {3'd0, returned_total};

      if (grant_first) begin
        granted     <= 1'b1;
        grant_role  <= role;
        grant_step  <= 2'd1;
        grant_cache <= cache_mask;
        for (int c = 0; c < 4; c++) begin
          logic granting;
          granting = cache_mask[c] || memory_mask[c];
          rx_credit[c*4 +: 4] <= granting ? GRANT_FIRST : 4'd0;
          credit[c]           <= granting ? 6'(GRANT_FIRST) : 6'd0;
          credit_above[c]     <= {4{granting}};
          if (cache_mask[c]) begin
            grant_add[c] <= CACHE_SECOND;
          end else if (memory_mask[c]) begin
            grant_add[c] <= MEMORY_SECOND;
          end else begin
            grant_add[c] <= 4'd0;
          end
        end
      end else begin
        grant_step <= grant_step == 2'd1 ? 2'd2 : 2'd0;
        for (int c = 0; c < 4; c++) begin
          rx_credit[c*4 +: 4] <= return_credit[c*4 +: 4] + grant_add[c];
          credit[c] <= credit_void ? 6'd0 : credit_option[c][offered_count[c]];
          credit_above[c] <= credit_void ? 4'd0 : above_option[c][offered_count[c]];
          grant_add[c] <= (grant_step == 2'd1 && grant_cache[c]) ? CACHE_THIRD : 4'd0;
        end
      end
    end
  end

endmodule
