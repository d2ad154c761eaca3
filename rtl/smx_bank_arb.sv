// Round-robin arbiter of one bank over the eight ports and the BIST engine
// (requester 8). The pointer's requester goes first, then the waiting
// requesters, then the rest, each group in round-robin order from the pointer.
// The order is worked out from the registers at the start of the cycle, so on
// its way to the grant a request only meets the check for a present requester
// ahead of it. While the engine holds the lock it is granted every cycle and
// every port request is denied.
module smx_bank_arb (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] request,
  input  logic       bist_last,
  input  logic       bist_expired,
  input  logic       hint_enable,
  output logic [7:0] port_grant,
  output logic [8:0] grant_q,
  output logic       locked,
  output logic       busy
);

  logic [8:0] pointer;
  logic [8:0] waiting;
  logic [8:0] ahead [9];
  logic [8:0] blocked;
  logic [8:0] grant;
  logic [8:0] waiting_next;
  logic [8:0] waiting_after;
  logic [8:0] target;
  logic       pointer_absent;
  logic       pointer_held;
  logic       pointer_stay;
  logic       pointer_move;
  logic       lock_next;

  function automatic logic [8:0] first_set(input logic [8:0] vector);
    logic [8:0] found;
    found = '0;
    for (int i = 0; i < 9; i++) begin
      found[i] = vector[i] & ~|(vector & ~(9'h1ff << i));
    end
    return found;
  endfunction

  // bits at and above the set bit of a one-hot vector
  function automatic logic [8:0] from_bit(input logic [8:0] onehot);
    logic [8:0] mask;
    mask = '0;
    for (int i = 0; i < 9; i++) begin
      mask[i] = |(onehot & ~(9'h1fe << i));
    end
    return mask;
  endfunction

  // requester order
  // ahead[i][j] is set when requester j goes before requester i. The order is
  // total, so only the pairs with j below i are worked out and the others are
  // their complements. Within one group, j comes first unless the pointer lies
  // in j+1 to i.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 9; j++) begin
        if (j < i) begin
          logic same_group;
          logic pointer_between;
          logic j_first;
          same_group = waiting[j] ~^ waiting[i];
          pointer_between = |(pointer & (9'h1ff << (j + 1)) & ~(9'h1fe << i));
          j_first = (waiting[j] & ~waiting[i]) | (same_group & ~pointer_between);
          ahead[i][j] = pointer[j] | (~pointer[i] & j_first);
        end
      end
    end

    for (int i = 0; i < 9; i++) begin
      ahead[i][i] = 1'b0;
      for (int j = 0; j < 9; j++) begin
        if (j > i) begin
          ahead[i][j] = ~ahead[j][i];
        end
      end
    end
  end

  // grant
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      blocked[i] = |(request & ahead[i]);
    end
  end

  assign grant[7:0] = request[7:0] & ~blocked[7:0] & {8{~locked}};
  assign grant[8] = locked | (request[8] & ~blocked[8]);
  assign port_grant = grant[7:0];

  // waiting bits
  assign waiting_next = (waiting | request) & ~grant;

  // next pointer
  // It moves only after a grant, and only when its own requester is not left
  // waiting: to the first waiting requester after the grantee, or else to the
  // requester after the grantee. A present pointer requester is always granted,
  // so it is left waiting exactly when it is absent with its bit set. An absent
  // waiting requester holds the pointer for one cycle only. A port that asks
  // every second cycle keeps its turn, but a port that stays away with its bit
  // set would otherwise let the requesters just after it win again and again.
  assign waiting_after = waiting_next & from_bit(grant);

  always_comb begin
    if (|waiting_after) begin
      target = first_set(waiting_after);
    end else if (|waiting_next) begin
      target = first_set(waiting_next);
    end else begin
      target = {grant[7:0], grant[8]};
    end
  end

  assign pointer_absent = |(pointer & waiting & ~request);
  assign pointer_stay = pointer_absent & ~pointer_held;
  assign pointer_move = ~locked & |request & ~pointer_stay;

  // lock for the next cycle
  // The engine keeps the bank after its grant until the access that ends its
  // run, or until the timeout has run out with a port waiting. Registering it
  // here keeps the engine's counters off the request path.
  assign lock_next = grant[8] & ~bist_last & ~(bist_expired & |waiting_next[7:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      waiting <= '0;
      pointer <= 9'd1;
      pointer_held <= 1'b0;
      locked <= 1'b0;
      busy <= 1'b0;
    end else begin
      grant_q <= grant;
      waiting <= waiting_next;
      if (pointer_move) begin
        pointer <= target;
      end
      pointer_held <= pointer_absent & ~pointer_move;
      locked <= lock_next;
      busy <= hint_enable & (grant[8] | |(request & ~grant));
    end
  end

endmodule
