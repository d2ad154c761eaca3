// Memory BIST engine. A start claims every selected bank through its arbiter,
// and each bank runs BIST_PASSES + 1 March C- passes from its own claim, one
// access a cycle while it holds the lock, with the read data compared one
// cycle later. Even passes use the background 0 and odd passes 0xAAAA...,
// each with its complement. When the lock timeout takes a bank back, the engine
// stays away from the bank for 64 cycles and then asks for it again like a
// port, and the pass that was cut starts over at the new claim. Passes already
// completed are not repeated. A new start also waits out the 64 cycles after
// the previous run's release of a bank.
module smx_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              start_dropped,
  input  logic [15:0]       bank_select,
  input  logic [15:0]       inject,
  input  logic [1:0]        passes,
  input  logic [15:0]       lock_timeout,
  input  logic [15:0]       bank_active,
  input  logic [15:0]       bank_locked,
  input  logic [1023:0]     bank_rdata,
  output logic [15:0]       claim,
  output logic [15:0]       last_next,
  output logic [15:0]       expired_next,
  output logic [127:0]      row,
  output logic [15:0]       write,
  output logic [31:0]       data,
  output logic [39:0]       status
);

  // One March C- pass is 10 x 256 accesses: w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0.
  localparam logic [11:0] LAST_STEP   = 12'd2559;
  localparam logic [15:0] MIN_TIMEOUT = 16'd2560;

  // The lock is off from cycle L and the engine asks again from L + 64.
  localparam logic [5:0]  HOLD_LAST   = 6'd62;

  logic        running;
  logic        done;
  logic        aborted;
  logic [1:0]  final_pass;
  logic [15:0] timeout;
  logic [1:0]  timeout_pass;
  logic [11:0] timeout_step;
  logic [15:0] pending;
  logic [15:0] holding;
  logic [15:0] last;
  logic [15:0] mismatch;
  logic [15:0] bank_done;
  logic [15:0] bank_fail;
  logic        accept;
  logic        finished;

  // effective lock timeout
  // A claim's cycle 0 is the cycle in which the engine wins the arbiter, and
  // the lock is given up in cycle T when a port waits, T being the larger of
  // LOCK_TIMEOUT and one pass. The access in cycle T - 1 is step
  // (T - 2) mod 2560 of pass (T - 2) / 2560 of the claim, so that step is
  // registered here, away from the per-bank counters. A timeout past four
  // passes is set to the last step of a fourth pass, which ends the run and
  // the lock anyway, so it never runs out. The register can change under a
  // claim, so the claim runs out at or past the step, never only on it.
  assign timeout = (lock_timeout > MIN_TIMEOUT) ? lock_timeout : MIN_TIMEOUT;

  always_ff @(posedge clk) begin
    if (timeout < 16'd2562) begin
      timeout_pass <= 2'd0;
      timeout_step <= 12'(timeout - 16'd2);
    end else if (timeout < 16'd5122) begin
      timeout_pass <= 2'd1;
      timeout_step <= 12'(timeout - 16'd2562);
    end else if (timeout < 16'd7682) begin
      timeout_pass <= 2'd2;
      timeout_step <= 12'(timeout - 16'd5122);
    end else if (timeout < 16'd10242) begin
      timeout_pass <= 2'd3;
      timeout_step <= 12'(timeout - 16'd7682);
    end else begin
      timeout_pass <= 2'd3;
      timeout_step <= LAST_STEP;
    end
  end

  // run control
  assign accept = start & ~running;
  assign finished = running & ~|pending & ~|bank_active & ~|last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b1;
    end else begin
      if (accept) begin
        running <= 1'b1;
        done <= 1'b0;
        aborted <= 1'b0;
      end else if (finished) begin
        running <= 1'b0;
        done <= 1'b1;
      end

      if (start_dropped) begin
        aborted <= 1'b1;
        done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      final_pass <= passes;
    end
  end

  // per-bank sequencers
  for (genvar b = 0; b < 16; b++) begin : gen_bank
    logic [11:0] step;
    logic [1:0]  pass;
    logic [1:0]  claim_pass;
    logic        expired;
    logic        lock_lost;
    logic        pass_end;
    logic        run_end;
    logic        timeout_hit;
    logic [5:0]  hold_count;
    logic [3:0]  segment;
    logic        middle;
    logic        ones;
    logic        down;
    logic [7:0]  row_up;
    logic        polarity;
    logic        check;
    logic        expect_even;
    logic        expect_odd;
    logic [63:0] rdata;
    logic [31:0] even_bits;
    logic [31:0] odd_bits;
    logic        even_wrong;
    logic        odd_wrong;

    // March sequence decode
    // Steps 0x100 to 0x8ff hold the four read-write elements, two steps per
    // row. Bit 8 inverted gives the row's top bit, and the down elements
    // invert the row.
    assign segment = step[11:8];
    assign middle = (segment != 4'd0) & (segment != 4'd9);
    assign ones = (segment == 4'd3) | (segment == 4'd4) | (segment == 4'd7) | (segment == 4'd8);
    assign down = (segment >= 4'd5) & (segment <= 4'd8);
    assign row_up = {~step[8], step[7:1]};
    assign polarity = middle & (step[0] ^ ones);

    assign write[b] = (segment == 4'd0) | (middle & step[0]);
    assign row[8*b +: 8] = !middle ? step[7:0] : down ? ~row_up : row_up;

    // The odd passes invert the odd bits of the word, which gives 0xAAAA... and its complement.
    assign data[2*b] = polarity;
    assign data[2*b+1] = polarity ^ pass[0];

    // claim and lock
    // The arbiter holds the lock, from these flags for the next cycle. A bank
    // that loses it before the end of its run goes back to pending. After
    // every release, at a timeout or at the end of a run, the bank is held
    // off for 64 cycles, long enough for every waiting port and the accesses
    // queued behind them to be granted, and a new start waits for that too.
    // The engine then waits for its grant like a port, so a stream of port
    // requests cannot keep it out.
    assign pass_end = step == LAST_STEP;
    assign run_end = pass_end & (pass == final_pass);
    assign lock_lost = bank_active[b] & ~bank_locked[b];
    assign timeout_hit = (claim_pass > timeout_pass) | ((claim_pass == timeout_pass) & (step >= timeout_step));

    assign last_next[b] = bank_locked[b] & (step == LAST_STEP - 12'd1) & (pass == final_pass);
    assign expired_next[b] = bank_locked[b] & (expired | timeout_hit);
    assign claim[b] = pending[b] & ~holding[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[b] <= 1'b0;
        holding[b] <= 1'b0;
        step <= '0;
        pass <= '0;
        claim_pass <= '0;
        expired <= 1'b0;
        hold_count <= '0;
      end else begin
        if (accept) begin
          pending[b] <= bank_select[b];
        end else if (bank_active[b] & pending[b]) begin
          pending[b] <= 1'b0;
        end else if (lock_lost & ~run_end) begin
          pending[b] <= 1'b1;
        end

        if (lock_lost) begin
          holding[b] <= 1'b1;
        end else if (holding[b] & (hold_count == HOLD_LAST)) begin
          holding[b] <= 1'b0;
        end

        if (lock_lost) begin
          hold_count <= '0;
        end else if (holding[b]) begin
          hold_count <= hold_count + 6'd1;
        end

        if (bank_locked[b] & ~pass_end) begin
          step <= step + 12'd1;
        end else if (bank_active[b]) begin
          step <= '0;
        end

        if (accept) begin
          pass <= '0;
        end else if (bank_active[b] & pass_end) begin
          pass <= pass + 2'd1;
        end

        if (bank_locked[b] & pass_end) begin
          claim_pass <= claim_pass + 2'd1;
        end else if (lock_lost) begin
          claim_pass <= '0;
        end

        expired <= expired_next[b];
      end
    end

    // read check, one cycle after the access
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        check <= 1'b0;
        last[b] <= 1'b0;
      end else begin
        check <= bank_active[b] & ~write[b];
        last[b] <= bank_active[b] & run_end;
      end
    end

    always_ff @(posedge clk) begin
      expect_even <= data[2*b];
      expect_odd <= data[2*b+1];
    end

    // compare, even and odd bits apart
    // The inject mask inverts the expected word of its bank.
    assign rdata = bank_rdata[64*b +: 64];

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        even_bits[i] = rdata[2*i];
        odd_bits[i] = rdata[2*i+1];
      end
    end

    assign even_wrong = (expect_even ^ inject[b]) ? ~&even_bits : |even_bits;
    assign odd_wrong = (expect_odd ^ inject[b]) ? ~&odd_bits : |odd_bits;
    assign mismatch[b] = check & (even_wrong | odd_wrong);
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_done <= '0;
      bank_fail <= '0;
    end else if (accept) begin
      bank_done <= '0;
      bank_fail <= '0;
    end else begin
      bank_done <= bank_done | last;
      bank_fail <= bank_fail | mismatch;
    end
  end

  assign status = {bank_done, bank_fail, 5'd0, aborted, done, running};

endmodule
