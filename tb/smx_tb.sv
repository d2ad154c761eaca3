`timescale 1ns / 1ps

// Self-checking testbench of smx_top
module smx_tb;

  import smx_tb_pkg::*;

  // run options
  string test_name;
  int    seed;
  real   period_ns;
  real   ring_period_ns;
  real   ring_phase_ns;

  // clocks and resets
  logic    clk;
  logic    ring_clk;
  logic    rst_n;
  logic    ring_rst_n;
  realtime last_clk_rise;
  longint  edge_count;
  longint  ring_edge_count;

  // design ports
  logic [7:0]   dsp_req_valid;
  logic [7:0]   dsp_req_ready;
  logic [15:0]  dsp_req_op;
  logic [95:0]  dsp_req_addr;
  logic [511:0] dsp_req_wdata;
  logic [7:0]   dsp_rsp_valid;
  logic [511:0] dsp_rsp_data;
  logic [7:0]   dsp_stall;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [44:0]  scan_in;
  logic [44:0]  scan_out;

  smx_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .dsp_req_valid  (dsp_req_valid),
    .dsp_req_ready  (dsp_req_ready),
    .dsp_req_op     (dsp_req_op),
    .dsp_req_addr   (dsp_req_addr),
    .dsp_req_wdata  (dsp_req_wdata),
    .dsp_rsp_valid  (dsp_rsp_valid),
    .dsp_rsp_data   (dsp_rsp_data),
    .dsp_stall      (dsp_stall),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  smx_ref_model model ();

  // port traffic
  request_t     pending     [NUM_PORTS][$];
  outstanding_t outstanding [NUM_PORTS][$];
  logic [63:0]  result_data [int];
  longint       result_edge [int];
  longint       accept_edge [int];
  bit           result_lost [int];
  int           next_tag;
  longint       accepted_count [NUM_PORTS];
  longint       load_latency_max;
  longint       latency_max;
  longint       checked_exact;
  longint       checked_learnt;
  longint       checked_free;
  longint       stall_cycles;
  int           stuck_limit;
  bit           decoy [NUM_PORTS];
  longint       last_response [NUM_PORTS];

  // background requests of the lock run
  bit           stream_on   [NUM_PORTS];
  int           stream_tags [NUM_PORTS][$];

  // last BIST start
  longint bist_started;
  int     bist_passes_started;

  // core reset as the design's synchroniser sees it
  bit     core_checks;
  bit     core_sync1;
  bit     core_sync2;
  bit     core_reset_prev;
  int     core_resets_acted;
  longint core_release_edge;
  longint ready_after_reset;
  longint reset_forget_window;
  longint core_release_ring_edge;

  // ring traffic
  logic [9:0]  ring_tx [$];
  longint      ring_sent [$];
  ring_frame_t ring_expect [$];
  logic [7:0]  ring_rx [$];
  logic [7:0]  ring_result [int];
  bit          ring_lost [int];
  int          next_ring_tag;
  bit          ring_checks;
  bit          ring_sync1;
  bit          ring_sync2;
  bit          ring_reset_prev;
  int          ring_resets_acted;
  int          ring_partial_allowed;

  int  errors;
  bit  finished;
  bit  shifting;

  event cycle_done;
  event ring_cycle_done;

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, edge_count, message);
  endfunction

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("responses checked: %0d exact, %0d learnt, %0d by the test", checked_exact,
             checked_learnt, checked_free);
    $display("%0d stall cycles, longest latency %0d, %0d core and %0d ring resets", stall_cycles,
             latency_max, core_resets_acted, ring_resets_acted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(cycle_done) begin
    if (errors >= 20)
      finish_run();
  end

  // options and clocks

  initial begin
    test_name      = "workload";
    seed           = 1;
    period_ns      = 1.0;
    ring_period_ns = 10.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    ring_phase_ns = 3.3 + 0.1 * real'(seed % 10);
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns,
             ring_period_ns);
    fork
      core_clock();
      ring_clock();
      watchdog();
      run_test();
    join_none
  end

  task automatic core_clock();
    forever begin
      #(period_ns / 2.0);
      if (!clk)
        last_clk_rise = $realtime;
      clk = !clk;
    end
  endtask

  task automatic ring_clock();
    #(ring_phase_ns);
    forever begin
      ring_clk = !ring_clk;
      #(ring_period_ns / 2.0);
    end
  endtask

  // Every run ends by its own limit, long before the checker's time-out.
  task automatic watchdog();
    real limit_us;
    case (test_name)
      "workload":   limit_us = 15.0;
      "lrsc":       limit_us = 20.0;
      "conflict":   limit_us = 60.0;
      "order":      limit_us = 50.0;
      "bist",
      "ring":       limit_us = 60.0;
      "lock":       limit_us = 250.0;
      "random":     limit_us = 120.0;
      default:      limit_us = 150.0;
    endcase
    limit_us = limit_us * period_ns;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, limit_us));
    finish_run();
  endtask

  // Initial values. Nothing that the design drives is judged before its
  // reset has acted, because a netlist may start from any state.
  initial begin
    clk                 = 1'b0;
    ring_clk            = 1'b0;
    rst_n               = 1'b0;
    ring_rst_n          = 1'b0;
    last_clk_rise       = 0;
    edge_count          = 0;
    ring_edge_count     = 0;
    dsp_req_valid       = '0;
    dsp_req_op          = '0;
    dsp_req_addr        = '0;
    dsp_req_wdata       = '0;
    ring_in_valid       = 1'b0;
    ring_in_data        = '0;
    scan_en             = 1'b0;
    scan_in             = '0;
    next_tag            = 1;
    next_ring_tag       = 1;
    load_latency_max    = 0;
    latency_max         = 0;
    checked_exact       = 0;
    checked_learnt      = 0;
    checked_free        = 0;
    stall_cycles        = 0;
    stuck_limit         = 400;
    core_checks         = 1'b0;
    core_sync1          = 1'b1;
    core_sync2          = 1'b1;
    core_reset_prev     = 1'b0;
    core_resets_acted   = 0;
    core_release_edge   = 0;
    ready_after_reset   = 0;
    reset_forget_window = 20000;
    core_release_ring_edge = 0;
    ring_partial_allowed = 0;
    ring_checks         = 1'b0;
    ring_sync1          = 1'b1;
    ring_sync2          = 1'b1;
    ring_reset_prev     = 1'b0;
    ring_resets_acted   = 0;
    errors              = 0;
    finished            = 1'b0;
    shifting            = 1'b0;
    bist_started        = 0;
    bist_passes_started = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      accepted_count[p] = 0;
      decoy[p]          = 1'b0;
      last_response[p]  = 0;
      stream_on[p]      = 1'b0;
    end
  end

  // Outputs change only just after a rising clock edge, rst_n included.
  always @(dsp_req_ready or dsp_rsp_valid or dsp_stall) begin
    if (core_checks && !shifting && $realtime != last_clk_rise)
      fail($sformatf("port outputs changed %0.3f ns after the clock edge (ready %b)",
                     $realtime - last_clk_rise, dsp_req_ready));
  end

  // port driver

  // A request that the port cannot take yet is sometimes swapped for a
  // decoy, which the design must never see: ready is a register, so its
  // value at the falling edge is the one sampled at the next rising edge.
  always @(negedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      decoy[p] = 1'b0;
      if (core_checks && !shifting && dsp_req_ready[p] === 1'b0 && $urandom_range(3) == 0) begin
        decoy[p]                  = 1'b1;
        dsp_req_valid[p]          = 1'b1;
        dsp_req_op[2*p +: 2]      = 2'($urandom);
        dsp_req_addr[12*p +: 12]  = 12'($urandom);
        dsp_req_wdata[64*p +: 64] = {$urandom, $urandom};
      end else if (pending[p].size() != 0 && pending[p][0].not_before <= edge_count + 1) begin
        dsp_req_valid[p]          = 1'b1;
        dsp_req_op[2*p +: 2]      = pending[p][0].op;
        dsp_req_addr[12*p +: 12]  = pending[p][0].addr;
        dsp_req_wdata[64*p +: 64] = pending[p][0].wdata;
      end else begin
        dsp_req_valid[p]          = 1'b0;
        dsp_req_op[2*p +: 2]      = 2'($urandom);
        dsp_req_addr[12*p +: 12]  = 12'($urandom);
        dsp_req_wdata[64*p +: 64] = {$urandom, $urandom};
      end
    end
  end

  // port monitor and scoreboard

  always @(posedge clk) begin
    bit           resetting;
    bit           ready_low;
    bit           expect_stall;
    outstanding_t head;
    request_t     request;
    expect_t      expected;
    logic [63:0]  data;
    logic [63:0]  wanted;
    longint       latency;

    edge_count = edge_count + 1;
    resetting  = !core_sync2;
    ready_low  = !core_sync2 || core_reset_prev;

    if (core_checks && scan_en === 1'b0 && scan_out !== '0)
      fail($sformatf("scan_out %h while scan_en is low", scan_out));

    if (core_checks && !shifting) begin
      if (ready_low && dsp_req_ready !== 8'h00)
        fail($sformatf("dsp_req_ready %b while the core is in reset", dsp_req_ready));
      if (core_reset_prev && (dsp_rsp_valid !== 8'h00 || dsp_stall !== 8'h00))
        fail($sformatf("response valid %b or stall %b while the core is in reset", dsp_rsp_valid,
                       dsp_stall));
      if (!ready_low && ready_after_reset < 0 && dsp_req_ready !== 8'h00)
        ready_after_reset = edge_count - core_release_edge;
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!core_checks || shifting)
        continue;

      // response
      if (!core_reset_prev && dsp_rsp_valid[p] === 1'b1) begin
        if (outstanding[p].size() == 0) begin
          fail($sformatf("port %0d: response %h without a request", p, dsp_rsp_data[64*p +: 64]));
        end else begin
          head = outstanding[p][0];
          data = dsp_rsp_data[64*p +: 64];
          latency = edge_count - head.accepted;
          if (!model.check_response(head.expect_value, data, wanted))
            fail($sformatf("port %0d: %s %h (tag %0d, accepted cycle %0d) returned %h, expected %h",
                           p, op_name(head.op), head.addr, head.tag, head.accepted, data, wanted));
          result_data[head.tag] = data;
          result_edge[head.tag] = edge_count;
          last_response[p]      = edge_count;
          if (head.op == OP_LOAD && latency > load_latency_max)
            load_latency_max = latency;
          if (latency > latency_max)
            latency_max = latency;
          case (head.expect_value.kind)
            EXPECT_EXACT: checked_exact++;
            EXPECT_LEARN: checked_learnt++;
            default:      checked_free++;
          endcase
        end
      end else if (dsp_rsp_valid[p] !== 1'b0 && !core_reset_prev) begin
        fail($sformatf("port %0d: dsp_rsp_valid is %b", p, dsp_rsp_valid[p]));
      end

      // stall, judged before the answered request leaves the list
      if (!core_reset_prev) begin
        expect_stall = outstanding[p].size() != 0 &&
                       edge_count - outstanding[p][0].accepted >= STALL_AGE &&
                       dsp_rsp_valid[p] !== 1'b1;
        if (dsp_stall[p] === 1'b1)
          stall_cycles++;
        if (dsp_stall[p] !== expect_stall)
          fail($sformatf("port %0d: dsp_stall %b, expected %b (oldest accepted %0d cycles ago)", p,
                         dsp_stall[p], expect_stall,
                         outstanding[p].size() != 0 ? edge_count - outstanding[p][0].accepted : 0));
      end
      if (!core_reset_prev && dsp_rsp_valid[p] === 1'b1 && outstanding[p].size() != 0)
        void'(outstanding[p].pop_front());

      // request
      if (dsp_req_valid[p] && dsp_req_ready[p] === 1'b1 && decoy[p])
        fail($sformatf("port %0d: a request offered while ready was low was transferred", p));
      else if (dsp_req_valid[p] && dsp_req_ready[p] === 1'b1 && pending[p].size() != 0) begin
        request = pending[p].pop_front();
        expected = model.access(p, request.op, request.addr, request.wdata, request.free, edge_count);
        accept_edge[request.tag] = edge_count;
        accepted_count[p]++;
        if (request.op != OP_STORE) begin
          head.op           = request.op;
          head.addr         = request.addr;
          head.accepted     = edge_count;
          head.tag          = request.tag;
          head.expect_value = expected;
          outstanding[p].push_back(head);
        end else begin
          result_data[request.tag] = '0;
          result_edge[request.tag] = edge_count;
        end
      end

      // a request waiting for ever
      if (!resetting && outstanding[p].size() != 0 &&
          edge_count - outstanding[p][0].accepted == longint'(stuck_limit))
        fatal($sformatf("port %0d: %s %h accepted in cycle %0d has no response after %0d cycles", p,
                       op_name(outstanding[p][0].op), outstanding[p][0].addr,
                       outstanding[p][0].accepted, stuck_limit));
    end

    // The reset acts at this edge: whatever was accepted is gone.
    if (resetting) begin
      if (!core_reset_prev) begin
        core_resets_acted++;
        model.core_reset(edge_count, reset_forget_window);
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        foreach (outstanding[p][i])
          result_lost[outstanding[p][i].tag] = 1'b1;
        outstanding[p].delete();
      end
      core_checks = 1'b1;
    end
    if (!core_sync2 && core_sync1 && rst_n) begin
      core_release_edge = edge_count;
      ready_after_reset = -1;
    end

    core_reset_prev = resetting;
    core_sync2      = core_sync1;
    core_sync1      = rst_n;
    -> cycle_done;
  end

  // ring driver and monitor

  always @(negedge ring_clk) begin
    logic [9:0] beat;
    if (ring_tx.size() != 0) begin
      beat          = ring_tx.pop_front();
      ring_in_valid = beat[8];
      ring_in_data  = beat[7:0];
      if (beat[9])
        ring_sent.push_back(ring_edge_count + 1);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = 8'($urandom);
    end
  end

  always @(posedge ring_clk) begin
    bit          resetting;
    ring_frame_t frame;

    ring_edge_count = ring_edge_count + 1;
    resetting = !ring_sync2;

    if (ring_checks && ring_reset_prev && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid %b while the ring is in reset", ring_out_valid));

    if (ring_checks && !shifting && ring_out_valid === 1'b0 && ring_out_data !== 8'h00)
      fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));

    if (ring_checks && !ring_reset_prev && !shifting) begin
      if (ring_out_valid === 1'b1) begin
        ring_rx.push_back(ring_out_data);
        if (ring_rx.size() == 3) begin
          if (ring_expect.size() == 0) begin
            fail($sformatf("ring frame %h %h %h that nobody sent", ring_rx[0], ring_rx[1], ring_rx[2]));
          end else begin
            frame = ring_expect.pop_front();
            if (ring_sent.size() != 0 && ring_edge_count - 2 - ring_sent.pop_front() != NUM_NODES)
              fail($sformatf("ring frame %h %h %h took other than %0d ring cycles", ring_rx[0],
                             ring_rx[1], ring_rx[2], NUM_NODES));
            if (ring_rx[0] !== frame.beat0 || ring_rx[1] !== frame.beat1 ||
                (frame.kind == RING_EXACT && ring_rx[2] !== frame.beat2))
              fail($sformatf("ring frame %h %h %h, expected %h %h %h", ring_rx[0], ring_rx[1],
                             ring_rx[2], frame.beat0, frame.beat1, frame.beat2));
            ring_result[frame.tag] = ring_rx[2];
          end
          ring_rx.delete();
        end
      end else if (ring_out_valid === 1'b0) begin
        if (ring_rx.size() != 0 && ring_partial_allowed > 0)
          ring_partial_allowed--;
        else if (ring_rx.size() != 0)
          fail($sformatf("ring frame broken after %0d beats", ring_rx.size()));
        ring_rx.delete();
      end else begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end
    end

    if (resetting) begin
      if (!ring_reset_prev) begin
        ring_resets_acted++;
        model.ring_reset();
      end
      foreach (ring_expect[i])
        ring_lost[ring_expect[i].tag] = 1'b1;
      ring_expect.delete();
      ring_sent.delete();
      ring_rx.delete();
      ring_checks = 1'b1;
    end

    ring_reset_prev = resetting;
    ring_sync2      = ring_sync1;
    ring_sync1      = ring_rst_n;
    -> ring_cycle_done;
  end

  // port helpers

  function automatic int issue(int port, logic [1:0] op, logic [11:0] addr, logic [63:0] wdata,
                               bit free = 1'b0, longint not_before = 0);
    request_t request;
    request.op         = op;
    request.addr       = addr;
    request.wdata      = op == OP_LOAD || op == OP_LR ? random_data() : wdata;
    request.free       = free;
    request.not_before = not_before;
    request.tag        = next_tag;
    next_tag++;
    pending[port].push_back(request);
    return request.tag;
  endfunction

  function automatic logic [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  function automatic bit port_idle(int port);
    return pending[port].size() == 0 && outstanding[port].size() == 0;
  endfunction

  function automatic bit all_idle();
    for (int p = 0; p < NUM_PORTS; p++)
      if (!port_idle(p))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_cycle_done);
  endtask

  task automatic wait_result(int tag, output logic [63:0] data);
    while (!result_edge.exists(tag) && !result_lost.exists(tag))
      @(cycle_done);
    data = result_data.exists(tag) ? result_data[tag] : 'x;
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!all_idle() && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (!all_idle())
      fatal($sformatf("ports still busy after %0d cycles", limit));
    cycles(12);
  endtask

  function automatic longint latency_of(int tag);
    if (!result_edge.exists(tag) || !accept_edge.exists(tag))
      return -1;
    return result_edge[tag] - accept_edge[tag];
  endfunction

  // A load of a known value, checked by the model, that the caller can time.
  task automatic timed_load(int port, logic [11:0] addr, output longint latency);
    int          tag;
    logic [63:0] data;
    tag = issue(port, OP_LOAD, addr, '0);
    wait_result(tag, data);
    latency = latency_of(tag);
  endtask

  // ring helpers

  function automatic int ring_send(bit write, int node, logic [7:0] register, logic [7:0] data);
    ring_frame_t frame;
    frame     = model.ring_frame(write, node, register, data);
    frame.tag = next_ring_tag;
    next_ring_tag++;
    ring_tx.push_back({2'b11, write, 3'b000, 4'(node)});
    ring_tx.push_back({2'b01, register});
    ring_tx.push_back({2'b01, data});
    ring_expect.push_back(frame);
    return frame.tag;
  endfunction

  task automatic ring_wait(int tag, output logic [7:0] data);
    int waited;
    waited = 0;
    while (!ring_result.exists(tag) && !ring_lost.exists(tag) && waited < 200) begin
      @(ring_cycle_done);
      waited++;
    end
    if (waited >= 200)
      fatal($sformatf("ring frame %0d never came back", tag));
    data = ring_result.exists(tag) ? ring_result[tag] : 'x;
  endtask

  task automatic ring_write(int node, logic [7:0] register, logic [7:0] data);
    int         tag;
    logic [7:0] echo;
    tag = ring_send(1'b1, node, register, data);
    ring_wait(tag, echo);
  endtask

  task automatic ring_read(int node, logic [7:0] register, output logic [7:0] data);
    int tag;
    tag = ring_send(1'b0, node, register, 8'($urandom));
    ring_wait(tag, data);
  endtask

  // The core acts on a ring write within 16 ring cycles of the node taking it.
  task automatic config_settle();
    ring_cycles(17);
  endtask

  task automatic set_config(logic [7:0] tile_ctrl, logic [7:0] arb_ctrl);
    for (int node = 1; node <= NUM_PORTS; node++)
      void'(ring_send(1'b1, node, REG_TILE_CTRL, tile_ctrl));
    ring_write(0, REG_ARB_CTRL, arb_ctrl);
    config_settle();
  endtask

  task automatic set_lock_timeout(logic [15:0] value);
    ring_write(0, REG_LOCK_TIMEOUT_LO, value[7:0]);
    ring_write(0, REG_LOCK_TIMEOUT_HI, value[15:8]);
  endtask

  task automatic read_status(output logic [7:0] status);
    ring_read(0, REG_BIST_STATUS, status);
  endtask

  task automatic read_masks(output logic [15:0] done, output logic [15:0] fails);
    logic [7:0] low;
    logic [7:0] high;
    ring_read(0, REG_BIST_DONE_LO, low);
    ring_read(0, REG_BIST_DONE_HI, high);
    done = {high, low};
    ring_read(0, REG_BIST_FAIL_LO, low);
    ring_read(0, REG_BIST_FAIL_HI, high);
    fails = {high, low};
  endtask

  task automatic read_config_registers();
    logic [7:0] data;
    for (int r = 0; r < SPINE_REGS; r++)
      if (model.spine_writable(8'(r)))
        ring_read(0, 8'(r), data);
  endtask

  // Only a changed count is written, with random upper bits, which the
  // spine stores but does not use.
  task automatic set_passes(int passes);
    if (model.bist_passes() != passes)
      ring_write(0, REG_BIST_PASSES, {6'($urandom), 2'(passes - 1)});
  endtask

  // BIST configuration. The model forgets the selected banks at once, so a
  // load taken from now on may see the test's data.
  task automatic bist_setup(logic [15:0] banks, logic [15:0] inject, int passes = 1);
    while (ring_edge_count < core_release_ring_edge + 17)
      @(ring_cycle_done);
    if (model.bist_banks() !== banks) begin
      ring_write(0, REG_BIST_BANKS_LO, banks[7:0]);
      ring_write(0, REG_BIST_BANKS_HI, banks[15:8]);
    end
    if (model.bist_inject() !== inject) begin
      ring_write(0, REG_BIST_INJECT_LO, inject[7:0]);
      ring_write(0, REG_BIST_INJECT_HI, inject[15:8]);
    end
    set_passes(passes);
    model.bist_claim(banks, edge_count);
  endtask

  task automatic bist_go();
    bist_passes_started = model.bist_passes();
    ring_write(0, REG_BIST_CTRL, 8'h01);
    bist_started = edge_count;
  endtask

  task automatic bist_start(logic [15:0] banks, logic [15:0] inject, int passes = 1);
    bist_setup(banks, inject, passes);
    bist_go();
  endtask

  // After a take-back the engine stays away for 64 cycles and then wins the
  // bank within one round.
  localparam int RECLAIM_MIN = 64;
  localparam int RECLAIM_MAX = RECLAIM_MIN + ARB_ROUND;

  // Longest run of the last start: every pass cut once by the timeout.
  function automatic int bist_limit();
    return bist_passes_started * (2 * effective_timeout(model.lock_timeout()) + RECLAIM_MAX) + 3000;
  endfunction

  task automatic bist_wait(int limit_cycles, output logic [7:0] status);
    longint start;
    start = edge_count;
    status = '0;
    while (edge_count - start < longint'(limit_cycles)) begin
      read_status(status);
      if (status[STATUS_RUNNING] === 1'b0 && (status[STATUS_DONE] === 1'b1 ||
                                             status[STATUS_ABORTED] === 1'b1))
        return;
    end
    fatal($sformatf("BIST still running after %0d cycles, status %h", limit_cycles, status));
  endtask

  // A run on idle banks, timed from the return of its start frame to the
  // first status read that shows it done.
  task automatic bist_check(logic [15:0] banks, logic [15:0] inject, int passes = 1);
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;
    longint      took;
    bist_start(banks, inject, passes);
    bist_wait(bist_limit(), status);
    took = edge_count - bist_started;
    read_masks(done, fails);
    if (status !== 8'h02)
      fail($sformatf("BIST status %h after banks %h, expected done alone", status, banks));
    if (done !== banks)
      fail($sformatf("BIST done mask %h, expected %h", done, banks));
    if (fails !== (banks & inject))
      fail($sformatf("BIST fail mask %h, expected %h (inject %h)", fails, banks & inject, inject));
    check_run_time(banks == 0 ? 0 : passes, took);
    model.bist_finished(banks);
  endtask

  // The core takes a start from 90 cycles before its frame returns to 70
  // after, and a status read returns a value up to 160 cycles old.
  task automatic check_run_time(int passes, longint took);
    if (took < longint'(passes * MARCH_ACCESSES) - 150 || took > longint'(passes * MARCH_ACCESSES) + 700)
      fail($sformatf("BIST of %0d passes seen done %0d cycles after its start", passes, took));
  endtask

  // resets

  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    core_release_ring_edge = ring_edge_count;
  endtask

  task automatic ring_reset(real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  function automatic real core_reset_min_ns();
    real cycles_ns;
    real ring_ns;
    cycles_ns = CORE_RESET_MIN_CYCLES * period_ns;
    ring_ns   = RING_RESET_MIN_CYCLES * ring_period_ns;
    return cycles_ns > ring_ns ? cycles_ns : ring_ns;
  endfunction

  function automatic real ring_reset_min_ns();
    return RING_RESET_MIN_CYCLES * ring_period_ns;
  endfunction

  // The ring takes a frame from the third ring_clk edge after its reset rises.
  task automatic ring_ready();
    while (!ring_rst_n || !ring_sync2 || !ring_sync1)
      @(ring_cycle_done);
  endtask

  task automatic core_ready();
    while (!rst_n || !core_sync2 || !core_sync1 || core_reset_prev)
      @(cycle_done);
  endtask

  // Both resets from time zero, held for their minimum length.
  task automatic power_on();
    #(core_reset_min_ns() + 0.37);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    core_ready();
    ring_ready();
    cycles(4);
  endtask

  // A reset that lands when the caller is waiting at a rising edge, delayed
  // by a fraction of the period.
  task automatic core_reset_at(real fraction, real length_ns);
    #(fraction * period_ns);
    core_reset(length_ns);
  endtask

  // traffic generators

  // Random requests on the port's own words, so that every response has
  // exactly one right value. The banks come from the mask.
  task automatic random_traffic(int port, int count, logic [15:0] banks, int max_gap,
                                int words_per_bank, int store_pct, int lr_pct, int sc_pct);
    longint      when;
    int          bank;
    int          index;
    int          roll;
    logic [1:0]  op;
    logic [11:0] addr;
    logic [11:0] last_lr;
    bit          have_lr;

    when    = edge_count + 1;
    have_lr = 1'b0;
    last_lr = '0;
    for (int i = 0; i < count; i++) begin
      do
        bank = $urandom_range(NUM_BANKS - 1);
      while (!banks[bank]);
      index = $urandom_range(words_per_bank - 1);
      addr  = own_addr(port, index, bank);
      roll  = $urandom_range(99);
      if (roll < store_pct) begin
        op = OP_STORE;
      end else if (roll < store_pct + lr_pct) begin
        op      = OP_LR;
        last_lr = addr;
        have_lr = 1'b1;
      end else if (roll < store_pct + lr_pct + sc_pct) begin
        op = OP_SC;
        if (have_lr && $urandom_range(3) != 0)
          addr = last_lr;
        have_lr = 1'b0;
      end else begin
        op = OP_LOAD;
      end
      when += $urandom_range(max_gap);
      void'(issue(port, op, addr, random_data(), 1'b0, when));
    end
  endtask

  // Loads that keep one bank busy every cycle.
  task automatic stream_loads(int port, int bank, int count);
    for (int i = 0; i < count; i++)
      void'(issue(port, OP_LOAD, own_addr(port, i % 24, bank), '0));
  endtask

  // A request to the bank in every cycle until stream_on drops. With no
  // stores the loads read one word, so they keep their order and each
  // response is four cycles after its grant.
  task automatic stream_bank(int port, int bank, int store_pct);
    int          tag;
    logic [1:0]  op;
    logic [11:0] addr;
    stream_tags[port].delete();
    while (stream_on[port]) begin
      while (pending[port].size() < 4) begin
        op   = $urandom_range(99) < store_pct ? OP_STORE : OP_LOAD;
        addr = store_pct == 0 ? own_addr(port, 0, bank) : {8'($urandom), 4'(bank)};
        tag  = issue(port, op, addr, random_data());
        if (op == OP_LOAD)
          stream_tags[port].push_back(tag);
      end
      @(cycle_done);
    end
  endtask

  // A new load to the bank whenever fewer than count are unanswered, until
  // stream_on drops.
  task automatic keep_loads(int port, int bank, int count);
    int index;
    index = 0;
    stream_tags[port].delete();
    while (stream_on[port]) begin
      if (pending[port].size() + outstanding[port].size() < count) begin
        stream_tags[port].push_back(issue(port, OP_LOAD, own_addr(port, index % 24, bank), '0));
        index++;
      end
      @(cycle_done);
    end
  endtask

  // Every port reads back its own words in the banks of the mask.
  task automatic read_back(logic [15:0] banks, int words_per_bank);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int b = 0; b < NUM_BANKS; b++)
        if (banks[b])
          for (int i = 0; i < words_per_bank; i++)
            void'(issue(p, OP_LOAD, own_addr(p, i, b), '0));
    wait_idle();
  endtask

  // Known contents for the port's own words.
  task automatic fill(logic [15:0] banks, int words_per_bank);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int b = 0; b < NUM_BANKS; b++)
        if (banks[b])
          for (int i = 0; i < words_per_bank; i++)
            void'(issue(p, OP_STORE, own_addr(p, i, b), random_data()));
    wait_idle();
  endtask

  // tests

  task automatic run_test();
    power_on();
    case (test_name)
      "workload":   test_workload();
      "conflict":   test_conflict();
      "order":      test_order();
      "lrsc":       test_lrsc();
      "lock":       test_lock();
      "bist":       test_bist();
      "ring":       test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    finish_run();
  endtask

  // Peak load: every port streams mixed loads and stores on its own bank
  // phase, so no two ports meet at a bank in any cycle.
  task automatic test_workload();
    int       length;
    int       window_from;
    int       window_to;
    longint   start;
    longint   count_from;
    longint   count_to;
    real      time_from;
    real      time_to;
    real      gbytes;

    length      = 4000;
    window_from = 500;
    window_to   = 3500;
    start       = edge_count + 4;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < length; i++)
        void'(issue(p, $urandom_range(1) ? OP_STORE : OP_LOAD,
                    own_addr(p, $urandom_range(31), (i + 2 * p) % NUM_BANKS), random_data(), 1'b0,
                    start));
    load_latency_max = 0;

    while (edge_count < start + window_from)
      @(cycle_done);
    count_from = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      count_from += accepted_count[p];
    time_from = $realtime;

    while (edge_count < start + window_to)
      @(cycle_done);
    count_to = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      count_to += accepted_count[p];
    time_to = $realtime;

    wait_idle();
    gbytes = real'(count_to - count_from) * 8.0 / (real'(window_to - window_from) * period_ns);
    $display("FIGURE cluster_gbytes_per_s %0.2f", gbytes);
    $display("FIGURE load_latency_cycles %0d", load_latency_max);
    $display("FIGURE workload_from_ns %0.1f", time_from);
    $display("FIGURE workload_to_ns %0.1f", time_to);
    if (gbytes < 64.0 * (1.0 / period_ns) - 0.01)
      fail($sformatf("conflict-free throughput %0.2f GB/s is below one access per port per cycle",
                     gbytes));
    if (load_latency_max > LATENCY_LIMIT)
      fail($sformatf("uncontended load latency %0d cycles is above %0d", load_latency_max,
                     LATENCY_LIMIT));
  endtask

  // Conflicts under both predictor and hint settings, the fairness bound of
  // a port that asks every second cycle, and two ports whose stores wait
  // behind denied loads.
  task automatic test_conflict();
    logic [15:0] banks;
    longint      start;
    longint      latency;
    int          victim_banks [2] = '{5, 13};

    fill(16'hFFFF, 2);

    // Random conflicts under each setting, the last two with an aging
    // limit so short that forced and unforced entries meet in every pick.
    for (int setting = 0; setting < 6; setting++) begin
      set_config({setting < 4 ? 4'd8 : 4'(setting - 3), 3'd0, setting[0] | setting[2]},
                 {7'd0, setting[1] | setting[2]});
      banks = '0;
      for (int i = 0; i < 3; i++)
        banks[$urandom_range(NUM_BANKS - 1)] = 1'b1;
      start = edge_count;
      for (int p = 0; p < NUM_PORTS; p++)
        random_traffic(p, 150, banks, 1, 2, 35, 8, 8);
      wait_idle();
      $display("conflicts with TILE_CTRL %h ARB_CTRL %h on banks %h: %0d cycles", model.tile_reg[0],
               model.spine_reg[REG_ARB_CTRL], banks, edge_count - start);
    end

    // younger loads to free banks behind a load to a busy bank
    for (int setting = 1; setting >= 0; setting--) begin
      set_config({4'd8, 3'd0, setting[0]}, ARB_CTRL_RESET);
      stream_loads(1, 3, 300);
      stream_loads(2, 3, 300);
      cycles(10);
      start = edge_count;
      for (int i = 0; i < 60; i++)
        void'(issue(0, OP_LOAD, own_addr(0, i % 2, i % 4 == 0 ? 3 : 4 + i % 12), '0));
      while (!port_idle(0))
        @(cycle_done);
      $display("predictor %0d: 60 loads behind a busy bank took %0d cycles", setting,
               edge_count - start);
      wait_idle();
    end
    set_config(TILE_CTRL_RESET, ARB_CTRL_RESET);

    // a victim that asks every second cycle against two streams
    foreach (victim_banks[k]) begin
      stream_loads(1, victim_banks[k], 600);
      stream_loads(2, victim_banks[k], 600);
      cycles(20);
      for (int i = 0; i < 30; i++) begin
        timed_load(0, own_addr(0, i % 2, victim_banks[k]), latency);
        if (latency > LOAD_LATENCY + ARB_ROUND)
          fail($sformatf("port 0 waited %0d cycles on bank %0d against two streams", latency,
                         victim_banks[k]));
        cycles($urandom_range(3));
      end
      wait_idle();
    end

    conflict_locked_pick(0);
    conflict_locked_pick(4);
    conflict_full_queue();
    conflict_deep_pair();
    conflict_aging_depth();

    // two ports whose stores are killed behind denied loads
    conflict_stores_behind_loads(6, 10, 0, 4, 1, 5, 7, 3, 15);
    conflict_stores_behind_loads(2, 3, 0, 2, 1, 3, -1, -1, 10);

    foreach (victim_banks[k]) begin
      conflict_stale_waiter(victim_banks[k]);
      conflict_away_waiter(victim_banks[k]);
      conflict_all_streams(victim_banks[k]);
    end
    conflict_stolen_turn();
  endtask

  // Each of four ports holds two loads to banks under test followed by
  // twenty loads to idle banks, and the other four ports overwrite those
  // words 400 cycles later. The idle-bank loads pass the held ones only
  // until aging forces them, after which the two held loads take every pick.
  // With PRED_EN set the oldest AGE_LIMIT + 2 loads read the old words (see
  // conflict_aging_depth), and none with PRED_EN cleared or AGE_LIMIT at 0.
  task automatic conflict_locked_pick(int first);
    logic [7:0]  settings [4] = '{8'h81, 8'hF0, 8'hF1, 8'h01};
    logic [11:0] words        [4][20];
    logic [63:0] first_value  [4][20];
    logic [63:0] second_value [4][20];
    int          tags         [4][20];
    int          ring_tag;
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;
    int          port;
    int          age;

    if (first != 0)
      settings[0] = 8'h41;
    for (int i = 0; i < 4; i++)
      ring_tag = ring_send(1'b1, first + i + 1, REG_TILE_CTRL, settings[i]);
    ring_wait(ring_tag, status);
    config_settle();

    // known words on the idle banks
    for (int i = 0; i < 4; i++) begin
      port = first + i;
      for (int k = 0; k < 20; k++) begin
        words[i][k]        = own_addr(port, 10 + k / 14, (k + 3 * i) % 14);
        first_value[i][k]  = random_data();
        second_value[i][k] = random_data();
        void'(issue(port, OP_STORE, words[i][k], first_value[i][k]));
      end
    end
    wait_idle();

    stuck_limit = 3 * MARCH_ACCESSES + 2000;
    bist_start(16'hC000, 16'h0000);
    while (edge_count < bist_started + 150)
      @(cycle_done);
    for (int i = 0; i < 4; i++) begin
      port = first + i;
      void'(issue(port, OP_LOAD, own_addr(port, 12, 14), '0));
      void'(issue(port, OP_LOAD, own_addr(port, 12, 15), '0));
      for (int k = 0; k < 20; k++)
        tags[i][k] = issue(port, OP_LOAD, words[i][k], '0, 1'b1);
    end
    cycles(400);
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 20; k++)
        void'(issue((first + i + 4) % NUM_PORTS, OP_STORE, words[i][k], second_value[i][k], 1'b1));
    bist_wait(bist_limit(), status);
    read_masks(done, fails);
    if (status !== 8'h02 || done !== 16'hC000 || fails !== 16'h0000)
      fail($sformatf("BIST beside held loads: status %h, done %h, fail %h", status, done, fails));
    model.bist_finished(16'hC000);
    wait_idle();
    stuck_limit = 400;

    // loads that read before the other ports' stores
    for (int i = 0; i < 4; i++) begin
      age = settings[i][7:4];
      check_early_reads(first + i, $sformatf("two held ones at TILE_CTRL %h", settings[i]), words[i],
                        first_value[i], second_value[i], tags[i], settings[i][0] && age > 0 ? age + 2 : 0);
    end
    set_config(TILE_CTRL_RESET, ARB_CTRL_RESET);
  endtask

  // The loads that read a word before another port overwrote it must be
  // exactly the oldest ones, as many as expected.
  task automatic check_early_reads(int port, string held, logic [11:0] words [20],
                                   logic [63:0] first_value [20], logic [63:0] second_value [20],
                                   int tags [20], int expected);
    logic [63:0] data;
    int          early;

    early = 0;
    for (int k = 0; k < 20; k++) begin
      data = result_data[tags[k]];
      if (data === first_value[k]) begin
        early++;
        if (k >= expected)
          fail($sformatf("port %0d: load %0d of 20 passed %s", port, k, held));
      end else if (data !== second_value[k]) begin
        fail($sformatf("port %0d: load %h returned %h, neither %h nor %h", port, words[k], data,
                       first_value[k], second_value[k]));
      end else if (k < expected) begin
        fail($sformatf("port %0d: load %0d of 20 did not pass %s", port, k, held));
      end
      model.set_word(int'(words[k]), second_value[k]);
    end
    $display("port %0d: %0d of 20 loads passed %s", port, early, held);
    if (early != expected)
      fail($sformatf("port %0d: %0d loads passed %s, expected %0d", port, early, held, expected));
  endtask

  // Every port holds a load at a bank under test and then offers forty
  // stores, which may not pass it. Every tile follows the same occupancy
  // rule for ready, so every port must take the same number of requests
  // before its queue is full.
  task automatic conflict_full_queue();
    longint taken [NUM_PORTS];
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;

    stuck_limit = 3 * MARCH_ACCESSES + 2000;
    bist_start(16'h4000, 16'h0000);
    while (edge_count < bist_started + 150)
      @(cycle_done);
    for (int p = 0; p < NUM_PORTS; p++) begin
      taken[p] = accepted_count[p];
      void'(issue(p, OP_LOAD, own_addr(p, 13, 14), '0));
      for (int k = 0; k < 40; k++)
        void'(issue(p, OP_STORE, own_addr(p, 14 + k / 14, k % 14), random_data()));
    end
    cycles(200);
    for (int p = 0; p < NUM_PORTS; p++)
      taken[p] = accepted_count[p] - taken[p];
    $display("a held load and stores fill every queue after %0d requests", taken[0]);
    for (int p = 1; p < NUM_PORTS; p++)
      if (taken[p] != taken[0])
        fail($sformatf("port %0d took %0d requests behind a held load, port 0 took %0d", p, taken[p],
                       taken[0]));
    bist_wait(bist_limit(), status);
    read_masks(done, fails);
    if (status !== 8'h02 || done !== 16'h4000 || fails !== 16'h0000)
      fail($sformatf("BIST beside full queues: status %h, done %h, fail %h", status, done, fails));
    model.bist_finished(16'h4000);
    wait_idle();
    stuck_limit = 400;
  endtask

  // Ports 4 to 7 at AGE_LIMIT 0 each hold a load at bank 12 with 16, 12, 8
  // or 4 stores behind it, then loads at banks 13 and 15, then twenty loads
  // to idle banks. When bank 12 lets the ports go, the pair must meet claims
  // younger than T, since an older claim ends at its first denial. At a
  // timeout of one pass, port 2 waits at bank 12 from the start, so bank 12
  // is cut after one pass, and the ports fill their queues behind its second
  // claim. Banks 13 and 15 keep their first claims until port 2 asks for
  // them halfway through that second claim, and the engine claims them
  // again long before bank 12 lets go. The two held loads are then the
  // oldest entries, at a different depth of each queue, and no younger load
  // may pass them.
  task automatic conflict_deep_pair();
    logic [11:0] words        [4][20];
    logic [63:0] first_value  [4][20];
    logic [63:0] second_value [4][20];
    int          tags         [4][20];
    int          cut_tag;
    int          held_tag;
    int          ring_tag;
    int          port;
    int          early;
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;
    logic [63:0] data;

    for (int i = 0; i < 4; i++)
      ring_tag = ring_send(1'b1, 5 + i, REG_TILE_CTRL, 8'h01);
    ring_wait(ring_tag, status);
    set_lock_timeout(16'(LOCK_TIMEOUT_MIN));
    config_settle();

    // known words on the idle banks
    for (int i = 0; i < 4; i++) begin
      port = 4 + i;
      for (int k = 0; k < 20; k++) begin
        words[i][k]        = own_addr(port, 16 + k / 12, k % 12);
        first_value[i][k]  = random_data();
        second_value[i][k] = random_data();
        void'(issue(port, OP_STORE, words[i][k], first_value[i][k]));
      end
    end
    wait_idle();

    stuck_limit = 3 * MARCH_ACCESSES + 2000;
    bist_start(16'hB000, 16'h0000, 3);
    while (edge_count < bist_started + 150)
      @(cycle_done);
    cut_tag = issue(2, OP_LOAD, own_addr(2, 12, 12), '0);
    wait_result(cut_tag, data);
    cycles(RECLAIM_MAX + 20);
    held_tag = 0;
    for (int i = 0; i < 4; i++) begin
      port = 4 + i;
      held_tag = issue(port, OP_LOAD, own_addr(port, 12, 12), '0);
      for (int s = 0; s < 16 - 4 * i; s++)
        void'(issue(port, OP_STORE, own_addr(port, 20 + s / 12, s % 12), random_data()));
      void'(issue(port, OP_LOAD, own_addr(port, 12, 13), '0));
      void'(issue(port, OP_LOAD, own_addr(port, 12, 15), '0));
      for (int k = 0; k < 20; k++)
        tags[i][k] = issue(port, OP_LOAD, words[i][k], '0, 1'b1);
    end
    cycles(1200);
    void'(issue(2, OP_LOAD, own_addr(2, 12, 13), '0));
    void'(issue(2, OP_LOAD, own_addr(2, 12, 15), '0));

    // overwrite well after bank 12 lets go, long before the pair is served
    wait_result(held_tag, data);
    cycles(300);
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 20; k++)
        void'(issue(i % 2, OP_STORE, words[i][k], second_value[i][k], 1'b1));
    bist_wait(bist_limit(), status);
    read_masks(done, fails);
    if (status !== 8'h02 || done !== 16'hB000 || fails !== 16'h0000)
      fail($sformatf("BIST cut under deep queues: status %h, done %h, fail %h", status, done, fails));
    model.bist_finished(16'hB000);
    wait_idle();
    stuck_limit = 400;

    for (int i = 0; i < 4; i++) begin
      early = 0;
      for (int k = 0; k < 20; k++) begin
        data = result_data[tags[i][k]];
        if (data === first_value[i][k])
          early++;
        else if (data !== second_value[i][k])
          fail($sformatf("port %0d: load %h returned %h, neither %h nor %h", 4 + i, words[i][k], data,
                         first_value[i][k], second_value[i][k]));
        model.set_word(int'(words[i][k]), second_value[i][k]);
      end
      $display("port %0d at AGE_LIMIT 0: %0d of 20 loads passed a held pair behind %0d stores", 4 + i,
               early, 16 - 4 * i);
      if (early != 0)
        fail($sformatf("port %0d at AGE_LIMIT 0: %0d loads passed a held pair behind %0d stores", 4 + i,
                       early, 16 - 4 * i));
    end
    set_lock_timeout(LOCK_TIMEOUT_RESET);
    set_config(TILE_CTRL_RESET, ARB_CTRL_RESET);
  endtask

  // Aging deep in the queue. Ports 0 to 3 each hold a load at bank 13,
  // written at AGE_LIMIT 15, and then 2, 4, 9 or 20 stores that may not pass
  // it, so that a pair of loads to banks 14 and 15 lands in queue entries 3
  // and 4, 5 and 6, 10 and 11, or 21 and 22. The pair is written at
  // AGE_LIMIT 2 and 3, and twenty loads to idle banks follow after a pause
  // in which nothing younger than the pair is in R.
  // A waiting entry takes one step for each cycle with a younger request in
  // R, each step shows one cycle late, and a forced entry reaches R one
  // cycle after its last step shows. The first pair load therefore enters R
  // after exactly four of the idle-bank loads, and the pair then takes every
  // pick until the lock ends. Those four are the oldest ones, because the
  // pick takes the oldest of the loads predicted free, and only they read
  // before the other ports overwrite the words.
  task automatic conflict_aging_depth();
    int          depth [4] = '{2, 4, 9, 20};
    int          age = 2;
    logic [11:0] words        [4][20];
    logic [63:0] first_value  [4][20];
    logic [63:0] second_value [4][20];
    int          tags         [4][20];
    int          ring_tag;
    int          bank;
    longint      start;
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;

    for (int i = 0; i < 4; i++)
      ring_tag = ring_send(1'b1, i + 1, REG_TILE_CTRL, 8'hF1);
    ring_wait(ring_tag, status);
    config_settle();

    // known words on three idle banks of each port, and bank 12 for port 1,
    // so that the loads cover every bank outside the test
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 20; k++) begin
        bank = i == 1 && k == 1 ? 12 : 3 * i + k % 3;
        words[i][k]        = own_addr(i, 16 + k / 3, bank);
        first_value[i][k]  = random_data();
        second_value[i][k] = random_data();
        void'(issue(i, OP_STORE, words[i][k], first_value[i][k]));
      end
    end
    wait_idle();

    stuck_limit = 3 * MARCH_ACCESSES + 2000;
    bist_start(16'hE000, 16'h0000);
    while (edge_count < bist_started + 150)
      @(cycle_done);
    for (int i = 0; i < 4; i++)
      void'(issue(i, OP_LOAD, own_addr(i, 12, 13), '0));
    cycles(20);

    // Two frames back to back to each node, the first repeating the old
    // value. The core must end up with the second, since writes to one node
    // reach it in frame order.
    for (int i = 0; i < 4; i++) begin
      void'(ring_send(1'b1, i + 1, REG_TILE_CTRL, 8'hF1));
      ring_tag = ring_send(1'b1, i + 1, REG_TILE_CTRL, {4'(age), 4'h1});
    end
    ring_wait(ring_tag, status);
    config_settle();

    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < depth[i]; s++)
        void'(issue(i, OP_STORE, own_addr(i, 24 + s / 9, (3 * i + 3 + s % 9) % 12), random_data()));
      void'(issue(i, OP_LOAD, own_addr(i, 12, 14), '0));
    end
    for (int i = 0; i < 4; i++)
      while (pending[i].size() != 0)
        @(cycle_done);
    for (int i = 0; i < 4; i++)
      ring_tag = ring_send(1'b1, i + 1, REG_TILE_CTRL, {4'(age + 1), 4'h1});
    ring_wait(ring_tag, status);
    config_settle();

    start = edge_count + 2;
    for (int i = 0; i < 4; i++) begin
      void'(issue(i, OP_LOAD, own_addr(i, 12, 15), '0, 1'b0, start));
      for (int k = 0; k < 20; k++)
        tags[i][k] = issue(i, OP_LOAD, words[i][k], '0, 1'b1, start + 12);
    end
    cycles(400);
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 20; k++)
        void'(issue(i + 4, OP_STORE, words[i][k], second_value[i][k], 1'b1));
    bist_wait(bist_limit(), status);
    read_masks(done, fails);
    if (status !== 8'h02 || done !== 16'hE000 || fails !== 16'h0000)
      fail($sformatf("BIST beside deep held loads: status %h, done %h, fail %h", status, done, fails));
    model.bist_finished(16'hE000);
    wait_idle();
    stuck_limit = 400;

    for (int i = 0; i < 4; i++)
      check_early_reads(i, $sformatf("a held pair in entries %0d and %0d", depth[i] + 1, depth[i] + 2),
                        words[i], first_value[i], second_value[i], tags[i], age + 2);
    set_config(TILE_CTRL_RESET, ARB_CTRL_RESET);
  endtask

  // Port 0 sends a store or an SC to one word of a streamed bank and then
  // streams loads to another word of the same bank. The younger loads must
  // not take every grant that the older write is waiting for. An SC is timed
  // by its response, a store by port 2 polling the word.
  task automatic conflict_stolen_turn();
    int          write_tag;
    int          polls [$];
    logic [63:0] value;
    logic [63:0] data;
    logic [11:0] word;
    longint      seen;

    word = own_addr(0, 2, 5);
    for (int round = 0; round < 8; round++) begin
      value = random_data();
      stream_loads(1, 5, 150);
      cycles(4);
      polls.delete();
      if (round % 2 == 0) begin
        void'(issue(0, OP_LR, word, '0));
        write_tag = issue(0, OP_SC, word, value);
      end else begin
        write_tag = issue(0, OP_STORE, word, value);
        for (int i = 0; i < 60; i++)
          polls.push_back(issue(2, OP_LOAD, word, '0, 1'b1));
      end
      for (int i = 0; i < 60; i++)
        void'(issue(0, OP_LOAD, own_addr(0, 3, 5), '0));
      wait_idle();
      if (round % 2 == 0) begin
        if (latency_of(write_tag) > LOAD_LATENCY + 2 * ARB_ROUND)
          fail($sformatf("port 0's SC behind its own loads waited %0d cycles", latency_of(write_tag)));
      end else begin
        seen = -1;
        foreach (polls[i])
          if (seen < 0 && result_data[polls[i]] === value)
            seen = result_edge[polls[i]];
        if (seen < 0 || seen - accept_edge[write_tag] > LOAD_LATENCY + 2 * ARB_ROUND)
          fail($sformatf("port 0's store behind its own loads was seen %0d cycles after it was taken",
                         seen < 0 ? -1 : seen - accept_edge[write_tag]));
      end
    end
  endtask

  // Ports a and b each load from one streamed bank and then store to the
  // other, so each store waits behind its own port's denied load. Light
  // ports, when given, ask each bank every third cycle.
  task automatic conflict_stores_behind_loads(int bank_x, int bank_y, int port_a, int port_b,
                                              int stream_x, int stream_y, int light_x,
                                              int light_y, int rounds);
    longint      start;
    int          last_a;
    int          last_b;
    longint      begin_edge;
    logic [63:0] data;

    stream_loads(stream_x, bank_x, 60 * rounds);
    stream_loads(stream_y, bank_y, 60 * rounds);
    start = edge_count + 2;
    for (int i = 0; i < 10 * rounds && light_x >= 0; i++) begin
      void'(issue(light_x, OP_LOAD, own_addr(light_x, i % 4, bank_x), '0, 1'b0, start + 3 * i));
      void'(issue(light_y, OP_LOAD, own_addr(light_y, i % 4, bank_y), '0, 1'b0, start + 3 * i + 1));
    end
    cycles(8);
    for (int i = 0; i < rounds; i++) begin
      begin_edge = edge_count + 1;
      void'(issue(port_a, OP_LOAD, own_addr(port_a, 0, bank_y), '0));
      void'(issue(port_a, OP_STORE, own_addr(port_a, 1, bank_x), random_data()));
      last_a = issue(port_a, OP_LOAD, own_addr(port_a, 1, bank_x), '0);
      void'(issue(port_b, OP_LOAD, own_addr(port_b, 0, bank_x), '0));
      void'(issue(port_b, OP_STORE, own_addr(port_b, 1, bank_y), random_data()));
      last_b = issue(port_b, OP_LOAD, own_addr(port_b, 1, bank_y), '0);
      wait_result(last_a, data);
      wait_result(last_b, data);
      if (result_edge[last_a] - begin_edge > 3 * (LOAD_LATENCY + ARB_ROUND) ||
          result_edge[last_b] - begin_edge > 3 * (LOAD_LATENCY + ARB_ROUND))
        fail($sformatf("ports %0d and %0d took %0d and %0d cycles for load, store, load on banks %0d, %0d",
                       port_a, port_b, result_edge[last_a] - begin_edge,
                       result_edge[last_b] - begin_edge, bank_x, bank_y));
      cycles($urandom_range(5));
    end
    wait_idle();
  endtask

  // Port 1 is denied once at a bank that ports 0 and 2 stream into, and its
  // predictor then keeps that load back while younger loads go elsewhere.
  // Its waiting bit must not hand the bank to one stream for good. Each
  // stream reads one word, so its loads keep their order and a gap between
  // its responses is a gap between its grants. With many words the tile may
  // reorder, and the gaps are only reported.
  task automatic conflict_stale_waiter(int bank);
    int     tags_0 [$];
    int     tags_2 [$];
    longint when;

    for (int words = 1; words <= 24; words += 23) begin
      tags_0.delete();
      tags_2.delete();
      when = edge_count + 6;
      for (int i = 0; i < 150; i++) begin
        tags_0.push_back(issue(0, OP_LOAD, own_addr(0, i % words, bank), '0));
        tags_2.push_back(issue(2, OP_LOAD, own_addr(2, i % words, bank), '0));
      end
      void'(issue(1, OP_LOAD, own_addr(1, 0, bank), '0, 1'b0, when));
      for (int i = 0; i < 100; i++)
        void'(issue(1, OP_LOAD, own_addr(1, i % 24, (bank + 1 + i % 10) % NUM_BANKS), '0, 1'b0, when));
      wait_idle();
      check_stream_gaps(0, tags_0, words == 1 ? ARB_ROUND : 1000);
      check_stream_gaps(2, tags_2, words == 1 ? ARB_ROUND : 1000);
    end
  endtask

  // Ports 1 to 6 stream one word each of the bank. Port 0, at AGE_LIMIT 15,
  // sends one load to the bank at a time, each followed by 18 loads to its
  // other banks. When that load is denied, the predictor keeps it back
  // behind the younger loads until aging forces it 19 cycles later, so port
  // 0 keeps its waiting bit and stays away in the meantime. Port 7 sends one
  // load at a time, and each must be granted within a round of its first ask.
  task automatic conflict_away_waiter(int bank);
    int          ring_tag;
    int          tag;
    int          count;
    int          late;
    longint      worst;
    longint      worst_accepted;
    logic [7:0]  status;
    logic [63:0] data;

    ring_tag = ring_send(1'b1, 1, REG_TILE_CTRL, 8'hF1);
    ring_wait(ring_tag, status);
    config_settle();
    for (int p = 1; p <= 6; p++)
      stream_loads(p, bank, 150);

    // port 0 away behind its own loads
    stream_on[0] = 1'b1;
    fork
      while (stream_on[0]) begin
        int          away;
        logic [63:0] away_data;
        away = issue(0, OP_LOAD, own_addr(0, 0, bank), '0);
        for (int i = 0; i < 18; i++)
          void'(issue(0, OP_LOAD, own_addr(0, i % 2, (bank + 1 + i % 15) % NUM_BANKS), '0));
        wait_result(away, away_data);
        cycles($urandom_range(4));
      end
    join_none
    cycles(20);

    // port 7 alone in its queue
    count          = 0;
    late           = 0;
    worst          = 0;
    worst_accepted = 0;
    while (!port_idle(1) || !port_idle(6)) begin
      tag = issue(7, OP_LOAD, own_addr(7, count % 2, bank), '0);
      wait_result(tag, data);
      count++;
      if (latency_of(tag) > worst) begin
        worst          = latency_of(tag);
        worst_accepted = accept_edge[tag];
      end
      if (latency_of(tag) > LOAD_LATENCY + ARB_ROUND)
        late++;
      cycles($urandom_range(3));
    end
    stream_on[0] = 1'b0;
    $display("port 0 away from bank %0d: port 7's %0d single loads, the longest %0d cycles", bank, count, worst);
    if (late != 0)
      fail($sformatf("port 0 away from bank %0d: %0d of port 7's %0d single loads over %0d cycles, %s %0d in cycle %0d",
                     bank, late, count, LOAD_LATENCY + ARB_ROUND, "the longest", worst, worst_accepted));
    wait_idle();
    ring_tag = ring_send(1'b1, 1, REG_TILE_CTRL, TILE_CTRL_RESET);
    ring_wait(ring_tag, status);
    config_settle();
  endtask

  // Every port streams one word of the bank, so each one waits between its
  // grants like a victim against seven streams.
  task automatic conflict_all_streams(int bank);
    int tags [NUM_PORTS][$];
    for (int i = 0; i < 100; i++)
      for (int p = 0; p < NUM_PORTS; p++)
        tags[p].push_back(issue(p, OP_LOAD, own_addr(p, 4, bank), '0));
    wait_idle();
    for (int p = 0; p < NUM_PORTS; p++)
      check_stream_gaps(p, tags[p], ARB_ROUND);
  endtask

  // Longest wait of a stream's response beyond both the previous response
  // and its own uncontended latency.
  task automatic check_stream_gaps(int port, int tags [$], int bound);
    longint worst;
    longint earliest;
    longint wait_cycles;
    worst = 0;
    for (int i = 1; i < tags.size(); i++) begin
      earliest = result_edge[tags[i - 1]];
      if (accept_edge[tags[i]] + LOAD_LATENCY > earliest)
        earliest = accept_edge[tags[i]] + LOAD_LATENCY;
      wait_cycles = result_edge[tags[i]] - earliest;
      if (wait_cycles > worst)
        worst = wait_cycles;
    end
    $display("port %0d stream: longest extra wait %0d cycles", port, worst);
    if (worst > bound)
      fail($sformatf("port %0d went %0d cycles without a response while streaming", port, worst));
  endtask

  // Same-address order, and a store behind a denied older load.
  task automatic test_order();
    logic [15:0] banks;

    // same-address sequences under heavy conflicts
    fill(16'h0204, 3);
    banks = 16'h0204;
    for (int p = 0; p < NUM_PORTS; p++)
      random_traffic(p, 300, banks, 1, 3, 45, 5, 5);
    wait_idle();
    banks = 16'h8421;
    for (int p = 0; p < NUM_PORTS; p++)
      random_traffic(p, 300, banks, 0, 2, 50, 0, 0);
    wait_idle();
    read_back(16'h8625, 3);

    order_same_word_pairs();
    order_load_buffering(40);
    order_store_seen_after_load(12);
  endtask

  // Two or three accesses of port 0 to one word while port 1, and sometimes
  // port 2, take the bank for a cycle or two around them. A re-issued older
  // access must not be killed behind its own younger one for ever.
  task automatic order_same_word_pairs();
    logic [11:0] word;
    logic [63:0] data;
    longint      when;
    int          last;

    for (int offset = -3; offset <= 3; offset++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        when = edge_count + 4;
        word = own_addr(0, 8 + pattern, 0);
        for (int k = 0; k <= pattern % 2; k++)
          void'(issue(1, OP_LOAD, own_addr(1, k, 0), '0, 1'b0, when + offset + k));
        if (pattern >= 2)
          void'(issue(2, OP_STORE, own_addr(2, 0, 0), random_data(), 1'b0, when + offset));
        case (pattern)
          0: begin
            void'(issue(0, OP_LOAD, word, '0, 1'b0, when));
            last = issue(0, OP_LOAD, word, '0, 1'b0, when);
          end
          1: begin
            void'(issue(0, OP_STORE, word, random_data(), 1'b0, when));
            last = issue(0, OP_LOAD, word, '0, 1'b0, when);
          end
          2: begin
            void'(issue(0, OP_LOAD, word, '0, 1'b0, when));
            void'(issue(0, OP_STORE, word, random_data(), 1'b0, when));
            last = issue(0, OP_LOAD, word, '0, 1'b0, when);
          end
          default: begin
            void'(issue(0, OP_STORE, word, random_data(), 1'b0, when));
            void'(issue(0, OP_STORE, word, random_data(), 1'b0, when));
            last = issue(0, OP_LR, word, '0, 1'b0, when);
            void'(issue(0, OP_SC, word, random_data(), 1'b0, when));
            last = issue(0, OP_LOAD, word, '0, 1'b0, when);
          end
        endcase
        wait_result(last, data);
        if (result_edge[last] - when > 2 * (LOAD_LATENCY + ARB_ROUND))
          fail($sformatf("same-word pattern %0d with a conflict at offset %0d took %0d cycles",
                         pattern, offset, result_edge[last] - when));
        wait_idle();
      end
    end
  endtask

  // Port 0 loads A then stores B, port 3 loads B then stores A, while ports
  // 1 and 2 keep A's bank busy. Neither store may reach the other port's
  // load, so the two loads never both see the new values.
  task automatic order_load_buffering(int rounds);
    logic [63:0] data;
    logic [11:0] word_a;
    logic [11:0] word_b;
    logic [63:0] value_a;
    logic [63:0] value_b;
    logic [63:0] seen_0;
    logic [63:0] seen_3;
    int          load_0;
    int          load_3;
    int          tag;
    int          skew;
    int          saw_new_a;
    int          saw_new_b;

    word_a = shared_addr(0, 3);
    word_b = shared_addr(0, 5);
    tag = issue(0, OP_STORE, word_a, 64'd0, 1'b1);
    tag = issue(0, OP_STORE, word_b, 64'd0, 1'b1);
    tag = issue(0, OP_LOAD, word_b, '0, 1'b1);
    wait_result(tag, data);
    saw_new_a = 0;
    saw_new_b = 0;
    for (int i = 1; i <= rounds; i++) begin
      stream_loads(1, 3, 40);
      stream_loads(2, 3, 40);
      cycles($urandom_range(6));
      skew = $urandom_range(24);
      load_0 = issue(0, OP_LOAD, word_a, '0, 1'b1, edge_count + 1 + (skew > 12 ? skew - 12 : 0));
      tag    = issue(0, OP_STORE, word_b, 64'(i), 1'b1, edge_count + 1 + (skew > 12 ? skew - 12 : 0));
      load_3 = issue(3, OP_LOAD, word_b, '0, 1'b1, edge_count + 1 + (skew < 12 ? 12 - skew : 0));
      tag    = issue(3, OP_STORE, word_a, 64'(i), 1'b1, edge_count + 1 + (skew < 12 ? 12 - skew : 0));
      wait_result(load_0, seen_0);
      wait_result(load_3, seen_3);
      if (seen_0 !== 64'(i - 1) && seen_0 !== 64'(i))
        fail($sformatf("round %0d: port 0 read %h from A", i, seen_0));
      if (seen_3 !== 64'(i - 1) && seen_3 !== 64'(i))
        fail($sformatf("round %0d: port 3 read %h from B", i, seen_3));
      if (seen_0 === 64'(i))
        saw_new_a++;
      if (seen_3 === 64'(i))
        saw_new_b++;
      if (seen_0 === 64'(i) && seen_3 === 64'(i))
        fail($sformatf("round %0d: both loads saw the other port's store, so a store passed %s",
                       i, "its port's older load"));
      wait_idle();
      tag = issue(0, OP_LOAD, word_a, '0, 1'b1);
      wait_result(tag, value_a);
      tag = issue(3, OP_LOAD, word_b, '0, 1'b1);
      wait_result(tag, value_b);
      if (value_a !== 64'(i) || value_b !== 64'(i))
        fail($sformatf("round %0d: A %h and B %h read back, expected %0d", i, value_a, value_b, i));
    end
    $display("load buffering: %0d rounds, port 0 saw the new A in %0d, port 3 the new B in %0d",
             rounds, saw_new_a, saw_new_b);
    model.set_word(int'(word_a), 64'(rounds));
    model.set_word(int'(word_b), 64'(rounds));
  endtask

  // Port 0 loads A behind two streams on A's bank, then stores B. Port 4
  // polls B. The load is the oldest of its port, so it read its bank three
  // cycles before its response, and no poll may see B earlier than that.
  task automatic order_store_seen_after_load(int rounds);
    logic [63:0] data;
    logic [11:0] word_a;
    logic [11:0] word_b;
    logic [63:0] value;
    int          load_0;
    int          polls [$];
    longint      seen_edge;

    word_a = own_addr(0, 10, 3);
    word_b = shared_addr(1, 5);
    for (int i = 0; i < rounds; i++) begin
      value = random_data();
      stream_loads(1, 3, 60);
      stream_loads(2, 3, 60);
      polls.delete();
      for (int k = 0; k < 60; k++)
        polls.push_back(issue(4, OP_LOAD, word_b, '0, 1'b1));
      cycles(4);
      load_0 = issue(0, OP_LOAD, word_a, '0);
      void'(issue(0, OP_STORE, word_b, value, 1'b1));
      wait_result(load_0, data);
      wait_idle();
      seen_edge = -1;
      foreach (polls[k]) begin
        if (seen_edge < 0 && result_data[polls[k]] === value)
          seen_edge = result_edge[polls[k]];
      end
      if (seen_edge >= 0 && seen_edge <= result_edge[load_0])
        fail($sformatf("round %0d: port 4 saw the store to B in cycle %0d, %s in cycle %0d", i,
                       seen_edge, "port 0's older load of A answered", result_edge[load_0]));
    end
  endtask

  // LR and SC: result values, program order against a streaming port,
  // races between ports, and stores against a reservation.
  task automatic test_lrsc();
    logic [11:0] word_a;
    logic [11:0] word_b;

    fill(16'hFFFF, 2);

    // win and loss on every port
    for (int p = 0; p < NUM_PORTS; p++) begin
      word_a = own_addr(p, 0, (3 + p) % NUM_BANKS);
      word_b = own_addr(p, 1, (3 + p) % NUM_BANKS);
      void'(issue(p, OP_LR, word_a, '0));
      void'(issue(p, OP_SC, word_a, random_data()));
      void'(issue(p, OP_LOAD, word_a, '0));
      void'(issue(p, OP_LR, word_a, '0));
      void'(issue(p, OP_STORE, word_a, random_data()));
      void'(issue(p, OP_SC, word_a, random_data()));
      void'(issue(p, OP_SC, word_a, random_data()));
      void'(issue(p, OP_LR, word_a, '0));
      void'(issue(p, OP_SC, word_b, random_data()));
      void'(issue(p, OP_LOAD, word_b, '0));
      void'(issue(p, OP_LR, word_a, '0));
      void'(issue(p, OP_LR, word_b, '0));
      void'(issue(p, OP_SC, word_a, random_data()));
      void'(issue(p, OP_SC, word_b, random_data()));
      void'(issue(p, OP_LOAD, word_a, '0));
      void'(issue(p, OP_LOAD, word_b, '0));
    end
    wait_idle();

    // LR A, SC A, LR B, SC B against a stream on A's bank
    stream_loads(1, 3, 400);
    stream_loads(2, 3, 400);
    for (int i = 0; i < 25; i++) begin
      word_a = own_addr(0, i % 4, 3);
      word_b = own_addr(0, i % 4, 5 + i % 3);
      void'(issue(0, OP_LR, word_a, '0));
      void'(issue(0, OP_SC, word_a, random_data()));
      void'(issue(0, OP_LR, word_b, '0));
      void'(issue(0, OP_SC, word_b, random_data()));
    end
    wait_idle();

    lrsc_store_against_reservation();
    lrsc_pair_races(30);
    lrsc_counter(4, 8);
    read_back(16'hFFFF, 2);
  endtask

  // Another port's store to the reserved word, once finished, fails the SC.
  // A store to another word of the bank does not.
  task automatic lrsc_store_against_reservation();
    logic [63:0] data;
    logic [11:0] word_a;
    logic [11:0] word_same_bank;
    logic [11:0] word_b;
    logic [63:0] seen_lr;
    logic [63:0] sc_result;
    logic [63:0] final_value;
    logic [63:0] store_value;
    logic [63:0] sc_value;
    int          tag;
    int          lr_tag;
    int          sc_tag;

    word_a         = own_addr(0, 5, 7);
    word_same_bank = own_addr(1, 5, 7);
    tag = issue(0, OP_LR, word_a, '0);
    wait_result(tag, data);
    tag = issue(1, OP_STORE, word_a, random_data());
    tag = issue(1, OP_LOAD, word_a, '0);
    wait_result(tag, data);
    tag = issue(0, OP_SC, word_a, random_data());
    wait_result(tag, data);
    tag = issue(0, OP_LR, word_a, '0);
    wait_result(tag, data);
    tag = issue(1, OP_STORE, word_same_bank, random_data());
    tag = issue(1, OP_LOAD, word_same_bank, '0);
    wait_result(tag, data);
    tag = issue(0, OP_SC, word_a, random_data());
    wait_result(tag, data);

    // the same, racing
    word_b = shared_addr(2, 9);
    for (int i = 0; i < 20; i++) begin
      store_value = random_data();
      sc_value    = random_data();
      lr_tag = issue(0, OP_LR, word_b, '0, 1'b1);
      sc_tag = issue(0, OP_SC, word_b, sc_value, 1'b1, edge_count + 1 + $urandom_range(4));
      tag    = issue(1, OP_STORE, word_b, store_value, 1'b1, edge_count + 1 + $urandom_range(12));
      wait_idle();
      tag = issue(2, OP_LOAD, word_b, '0, 1'b1);
      wait_result(tag, final_value);
      seen_lr   = result_data[lr_tag];
      sc_result = result_data[sc_tag];
      if (seen_lr === store_value) begin
        if (sc_result !== 64'd0 || final_value !== sc_value)
          fail($sformatf("LR saw the store, then SC returned %h and the word is %h", sc_result,
                         final_value));
      end else if (sc_result === 64'd1) begin
        if (final_value !== store_value)
          fail($sformatf("SC lost to a store, then the word is %h, expected %h", final_value,
                         store_value));
      end else if (sc_result === 64'd0) begin
        if (final_value !== store_value)
          fail($sformatf("SC won before a store, then the word is %h, expected %h", final_value,
                         store_value));
      end else begin
        fail($sformatf("SC returned %h", sc_result));
      end
    end
    model.set_word(int'(word_b), final_value);
  endtask

  // Two ports LR then SC the same word. At least one SC wins, and the word
  // holds the data of a winner.
  task automatic lrsc_pair_races(int rounds);
    logic [11:0] word;
    logic [63:0] value [2];
    logic [63:0] result [2];
    logic [63:0] final_value;
    int          sc_tag [2];
    int          tag;
    int          ports [2];

    word = shared_addr(3, 11);
    for (int i = 0; i < rounds; i++) begin
      ports[0] = $urandom_range(NUM_PORTS - 1);
      ports[1] = (ports[0] + 1 + $urandom_range(NUM_PORTS - 2)) % NUM_PORTS;
      for (int k = 0; k < 2; k++) begin
        value[k]  = random_data();
        tag       = issue(ports[k], OP_LR, word, '0, 1'b1, edge_count + 1 + $urandom_range(3));
        sc_tag[k] = issue(ports[k], OP_SC, word, value[k], 1'b1, edge_count + 1 + $urandom_range(6));
      end
      wait_idle();
      tag = issue(ports[0], OP_LOAD, word, '0, 1'b1);
      wait_result(tag, final_value);
      result[0] = result_data[sc_tag[0]];
      result[1] = result_data[sc_tag[1]];
      if (result[0] !== 64'd0 && result[1] !== 64'd0)
        fail($sformatf("round %0d: both SCs of ports %0d and %0d failed (%h, %h)", i, ports[0],
                       ports[1], result[0], result[1]));
      if (!((result[0] === 64'd0 && final_value === value[0]) ||
            (result[1] === 64'd0 && final_value === value[1])))
        fail($sformatf("round %0d: the word holds %h, no winning SC wrote it", i, final_value));
    end
    model.set_word(int'(word), final_value);
  endtask

  // Ports add one to a shared counter by LR and SC until their SC wins.
  task automatic lrsc_counter(int ports, int increments);
    logic [11:0] word;
    logic [63:0] total;
    int          tag;
    int          running;

    word = shared_addr(4, 13);
    tag = issue(0, OP_STORE, word, 64'd1000, 1'b1);
    tag = issue(0, OP_LOAD, word, '0, 1'b1);
    wait_result(tag, total);
    running = ports;
    for (int p = 0; p < ports; p++) begin
      automatic int port = p * 2 + 1;
      fork
        begin
          logic [63:0] seen;
          logic [63:0] result;
          int          my_tag;
          int          done;
          done = 0;
          while (done < increments) begin
            cycles($urandom_range(3));
            my_tag = issue(port, OP_LR, word, '0, 1'b1);
            wait_result(my_tag, seen);
            my_tag = issue(port, OP_SC, word, seen + 1, 1'b1);
            wait_result(my_tag, result);
            if (result === 64'd0)
              done++;
            else if (result !== 64'd1)
              fail($sformatf("counter SC of port %0d returned %h", port, result));
          end
          running--;
        end
      join_none
    end
    while (running != 0)
      @(cycle_done);
    tag = issue(0, OP_LOAD, word, '0, 1'b1);
    wait_result(tag, total);
    if (total !== 64'd1000 + 64'(ports * increments))
      fail($sformatf("shared counter is %0d after %0d increments from 1000", total,
                     ports * increments));
    model.set_word(int'(word), total);
  endtask

  // Ports waiting on a bank under test, for runs of two to four passes and
  // lock timeouts that cut them, below and above the shortest timeout,
  // ports that keep asking after a take-back, timeouts that fall below the
  // age of a claim, a start right after a run, and a waiting port that
  // stays away from a bank after its lock or through a take-back.
  task automatic test_lock();
    stuck_limit = 4 * MARCH_ACCESSES + 2000;
    fill(16'h0F00, 2);
    lock_example();
    lock_case(4, 16'd1000);
    lock_case(2, 16'd3001);
    lock_case(3, 16'd6000);
    lock_case(4, 16'd8999);
    lock_two_streams(5);
    lock_queued_loads(3, 7, 2);
    lock_queued_loads(5, 2, 3);
    lock_timeout_lowered(1, 12);
    lock_ring_reset(4, 14);
    lock_next_start(2, 6);
    lock_absent_waiter();
    lock_away_waiter(9, 10, 11);
    lock_every_port(0, 3, 1'b0);
    lock_every_port(3, 3, 1'b1);
    lock_every_port(6, 2, 1'b0);
    set_lock_timeout(LOCK_TIMEOUT_RESET);
    read_back(16'hFFFF, 2);
  endtask

  // Port 0 holds loads to banks 1, 2 and 3 in that order, written at
  // AGE_LIMIT 1, while banks 1 and 2 are in their second claim. Bank 3 runs
  // on past T until port 5 asks for it, and its lock goes off in cycle L,
  // one cycle after port 5's first ask. Ports 1 to 3 start streaming into
  // bank 3 with port 5's second ask, and port 0's load there is denied once
  // and then kept out of R by the two older ones until banks 1 and 2 let
  // go, about 2,200 cycles later. Port 4 asks from L + 8 with a single load
  // and must be granted within a round, and the engine must claim bank 3
  // again by L + 84.
  task automatic lock_absent_waiter();
    int          held [3];
    int          streams [$];
    int          closing;
    int          lone;
    int          ring_tag;
    longint      begin_edge;
    longint      lock_off;
    longint      reclaim;
    longint      waited;
    longint      starts [$];
    longint      lengths [$];
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;

    set_lock_timeout(16'd0);
    ring_tag = ring_send(1'b1, 1, REG_TILE_CTRL, 8'h11);
    ring_wait(ring_tag, status);
    config_settle();
    bist_setup(16'h000E, 16'h0000, 2);
    bist_go();

    // banks 1 and 2 taken back at T and claimed again
    while (edge_count < bist_started + 200)
      @(cycle_done);
    void'(issue(6, OP_LOAD, own_addr(6, 0, 1), '0));
    void'(issue(6, OP_LOAD, own_addr(6, 0, 2), '0));
    while (edge_count < bist_started + MARCH_ACCESSES + 200)
      @(cycle_done);
    held[0] = issue(0, OP_LOAD, own_addr(0, 0, 1), '0);
    held[1] = issue(0, OP_LOAD, own_addr(0, 0, 2), '0);
    held[2] = issue(0, OP_LOAD, own_addr(0, 0, 3), '0);

    // bank 3 let go at port 5's denial
    while (edge_count < bist_started + MARCH_ACCESSES + 340)
      @(cycle_done);
    begin_edge = edge_count + 2;
    closing = issue(5, OP_LOAD, own_addr(5, 0, 3), '0, 1'b0, begin_edge);
    for (int p = 1; p <= 3; p++)
      for (int i = 0; i < 60; i++)
        streams.push_back(issue(p, OP_LOAD, own_addr(p, 1, 3), '0, 1'b0, begin_edge + 2));
    lone = issue(4, OP_LOAD, own_addr(4, 1, 3), '0, 1'b0, begin_edge + 10);

    bist_wait(bist_limit(), status);
    read_masks(done, fails);
    if (status !== 8'h02 || done !== 16'h000E || fails !== 16'h0000)
      fail($sformatf("port 0 held away from bank 3: BIST status %h, done %h, fail %h", status, done, fails));
    wait_idle();
    model.bist_finished(16'h000E);

    // the new claim as the first stretch without a stream response
    lock_off = accept_edge[closing] + 4;
    response_gaps(streams, starts, lengths);
    reclaim = starts.size() != 0 ? starts[0] - 3 : -1;
    waited  = latency_of(lone);
    $display("port 0 held away from bank 3 until L + %0d: port 4's load answered after %0d cycles, new claim in L + %0d",
             result_edge[held[0]] - 4 - lock_off, waited, reclaim - lock_off);
    if (result_edge[held[0]] < lock_off + 1000)
      fail($sformatf("port 0 held away from bank 3: its load to bank 1 answered already in L + %0d",
                     result_edge[held[0]] - lock_off));
    if (waited > LOAD_LATENCY + ARB_ROUND)
      fail($sformatf("port 0 held away from bank 3: port 4's single load answered %0d cycles after its transfer, bound %0d",
                     waited, LOAD_LATENCY + ARB_ROUND));
    if (reclaim < lock_off + RECLAIM_MIN || reclaim > lock_off + RECLAIM_MAX)
      fail($sformatf("port 0 held away from bank 3: new claim in cycle L + %0d, expected L + %0d to L + %0d",
                     reclaim - lock_off, RECLAIM_MIN, RECLAIM_MAX));
    set_lock_timeout(LOCK_TIMEOUT_RESET);
    ring_tag = ring_send(1'b1, 1, REG_TILE_CTRL, TILE_CTRL_RESET);
    ring_wait(ring_tag, status);
    config_settle();
  endtask

  // Bank x is taken back at the end of its second claim, in cycle L, with
  // port 0 waiting on it and held away by older loads to banks a and b,
  // whose claims are younger than T. Port 0's load to x is written at
  // AGE_LIMIT 0 behind two written at AGE_LIMIT 1, so it asks once or twice
  // before the older two are forced and take R in turn. Port 7 streams one
  // word of x, so its response gaps time the claims, and it is the port that
  // waits when the second claim begins. Ports 1 to 5 stream into x from just
  // before L, a cycle apart, and port 6 has a single load waiting at L. Port
  // 6 must be granted by L + 20, before the engine asks again, and the engine
  // must claim x again by L + 84.
  task automatic lock_away_waiter(int bank, int bank_a, int bank_b);
    logic [15:0] banks;
    int          held;
    int          lone;
    int          ring_tag;
    int          tags [$];
    longint      first_claim;
    longint      second_claim;
    longint      lock_off;
    longint      reclaim;
    longint      granted;
    longint      starts [$];
    longint      lengths [$];
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;

    banks = 16'(1 << bank) | 16'(1 << bank_a) | 16'(1 << bank_b);
    set_lock_timeout(16'd0);
    ring_tag = ring_send(1'b1, 1, REG_TILE_CTRL, 8'h11);
    ring_wait(ring_tag, status);
    config_settle();
    bist_setup(banks, 16'h0000, 3);
    stream_on[7] = 1'b1;
    fork
      stream_bank(7, bank, 0);
    join_none
    cycles(50);
    bist_go();

    // first claim of x, cut at T with port 7 waiting
    while (edge_count - last_response[7] < 20)
      @(cycle_done);
    first_claim = last_response[7] - 3;

    // second claim of x
    while (edge_count < first_claim + LOCK_TIMEOUT_MIN + RECLAIM_MAX + 20)
      @(cycle_done);
    while (edge_count - last_response[7] < 20)
      @(cycle_done);
    second_claim = last_response[7] - 3;
    lock_off     = second_claim + LOCK_TIMEOUT_MIN;

    // banks a and b run on past T until port 1 asks, and are claimed again
    while (edge_count < first_claim + LOCK_TIMEOUT_MIN + 600)
      @(cycle_done);
    void'(issue(1, OP_LOAD, own_addr(1, 0, bank_a), '0));
    void'(issue(1, OP_LOAD, own_addr(1, 0, bank_b), '0));
    while (edge_count < first_claim + LOCK_TIMEOUT_MIN + 800)
      @(cycle_done);

    // port 0 held away
    void'(issue(0, OP_LOAD, own_addr(0, 0, bank_a), '0));
    void'(issue(0, OP_LOAD, own_addr(0, 0, bank_b), '0));
    ring_tag = ring_send(1'b1, 1, REG_TILE_CTRL, 8'h01);
    ring_wait(ring_tag, status);
    config_settle();
    held = issue(0, OP_LOAD, own_addr(0, 0, bank), '0);

    // streams and a single load waiting at L
    while (edge_count < lock_off - 150)
      @(cycle_done);
    for (int p = 1; p <= 5; p++) begin
      stream_on[p] = 1'b1;
      fork
        automatic int port = p;
        begin
          cycles(port);
          stream_bank(port, bank, 0);
        end
      join_none
    end
    lone = issue(6, OP_LOAD, own_addr(6, 0, bank), '0, 1'b0, edge_count + 40);
    while (edge_count < lock_off + 300)
      @(cycle_done);
    for (int p = 1; p <= 5; p++)
      stream_on[p] = 1'b0;

    bist_wait(bist_limit(), status);
    stream_on[7] = 1'b0;
    read_masks(done, fails);
    if (status !== 8'h02 || done !== banks || fails !== 16'h0000)
      fail($sformatf("port 0 held away from bank %0d at L: BIST status %h, done %h, fail %h", bank, status, done,
                     fails));
    wait_idle();
    model.bist_finished(banks);

    // the new claim as the first stretch after L without a stream response
    for (int p = 1; p <= 7; p++)
      if (p != 6)
        foreach (stream_tags[p][i])
          tags.push_back(stream_tags[p][i]);
    response_gaps(tags, starts, lengths);
    reclaim = -1;
    foreach (starts[i])
      if (reclaim < 0 && starts[i] >= lock_off)
        reclaim = starts[i] - 3;
    granted = result_edge[lone] - 4;
    $display("port 0 held away from bank %0d at L: port 6 granted in L + %0d, new claim in L + %0d, %s L + %0d",
             bank, granted - lock_off, reclaim - lock_off, "port 0 answered in", result_edge[held] - lock_off);
    if (accept_edge[lone] + 3 >= lock_off || granted < lock_off)
      fail($sformatf("port 0 held away from bank %0d at L: port 6's load was not waiting at L (transferred in L + %0d)",
                     bank, accept_edge[lone] - lock_off));
    if (result_edge[held] < lock_off + RECLAIM_MAX)
      fail($sformatf("port 0 held away from bank %0d at L: its load answered already in L + %0d", bank,
                     result_edge[held] - lock_off));
    if (granted > lock_off + ARB_ROUND || (reclaim >= 0 && granted >= reclaim))
      fail($sformatf("port 0 held away from bank %0d at L: port 6 waiting at L granted in L + %0d, %s L + %0d",
                     bank, granted - lock_off, "bound L + 20 and before the new claim in", reclaim - lock_off));
    if (reclaim < lock_off + RECLAIM_MIN || reclaim > lock_off + RECLAIM_MAX)
      fail($sformatf("port 0 held away from bank %0d at L: new claim in L + %0d, expected L + %0d to L + %0d",
                     bank, reclaim - lock_off, RECLAIM_MIN, RECLAIM_MAX));
    set_lock_timeout(LOCK_TIMEOUT_RESET);
    ring_tag = ring_send(1'b1, 1, REG_TILE_CTRL, TILE_CTRL_RESET);
    ring_wait(ring_tag, status);
    config_settle();
  endtask

  // Every port waiting alone on every bank at a timeout of 3001 cycles, which
  // cuts each claim but the last in the middle of a pass. The waiter must be
  // served at the timeout, not at the end of the pass before it and not after
  // the next claim. The next claim comes 64 to 84 cycles after the lock goes
  // off, so from one answer on a bank to the next there are T + 44 to
  // T + 104 cycles.
  //
  // Each port waits on two banks, b and b + 8, and returns its loads in
  // order. The answer to its second waiter can be held back behind the first
  // and hide an early claim, so the tighter bound below is kept to the first
  // waiters, and upper_first puts the upper eight banks first. A first waiter
  // is granted in cycle L or L + 1 and answered four cycles later, so on its
  // bank the answers of two claims in a row are T + 63 to T + 85 cycles
  // apart.
  task automatic lock_every_port(int first, int rotations, bit upper_first);
    int          timeout_cycles;
    int          tags [NUM_BANKS];
    int          bank;
    int          port;
    bit          own_answer;
    longint      earliest;
    longint      latest;
    longint      answered;
    longint      previous [NUM_BANKS];
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;
    logic [63:0] data;

    timeout_cycles = 3001;
    set_lock_timeout(16'(timeout_cycles));
    bist_start(16'hFFFF, 16'h0000, rotations + 1);
    for (int r = 0; r < rotations; r++) begin
      while (edge_count < bist_started + r * (timeout_cycles + RECLAIM_MIN) + 200)
        @(cycle_done);
      for (int i = 0; i < NUM_BANKS; i++) begin
        bank       = upper_first ? (i + NUM_BANKS / 2) % NUM_BANKS : i;
        port       = (bank + first + r) % NUM_PORTS;
        tags[bank] = issue(port, OP_LOAD, own_addr(port, 0, bank), '0);
      end
      earliest = bist_started - 90 + longint'(r) * (timeout_cycles + RECLAIM_MIN) + timeout_cycles + 4;
      latest   = bist_started + 75 + longint'(r) * (timeout_cycles + RECLAIM_MAX) + timeout_cycles +
                 ARB_ROUND + 4;
      foreach (tags[b]) begin
        wait_result(tags[b], data);
        answered = result_edge[tags[b]];
        if (answered < earliest || answered > latest)
          fail($sformatf("claim %0d: port %0d waiting alone on bank %0d answered in cycle %0d, %s %0d to %0d",
                         r, (b + first + r) % NUM_PORTS, b, answered, "expected", earliest, latest));
        if (r > 0 && (answered < previous[b] + timeout_cycles + RECLAIM_MIN - ARB_ROUND ||
                      answered > previous[b] + timeout_cycles + RECLAIM_MAX + ARB_ROUND))
          fail($sformatf("claim %0d: bank %0d answered its waiter %0d cycles after the claim before, %s %0d to %0d",
                         r, b, answered - previous[b], "expected", timeout_cycles + RECLAIM_MIN - ARB_ROUND,
                         timeout_cycles + RECLAIM_MAX + ARB_ROUND));
        own_answer = (b >= NUM_BANKS / 2) == upper_first;
        if (r > 0 && own_answer && (answered < previous[b] + timeout_cycles + RECLAIM_MIN - 1 ||
                                    answered > previous[b] + timeout_cycles + RECLAIM_MAX + 1))
          fail($sformatf("claim %0d: bank %0d answered its first waiter T + %0d cycles after the claim before, %s",
                         r, b, answered - previous[b] - timeout_cycles,
                         $sformatf("expected T + %0d to T + %0d", RECLAIM_MIN - 1, RECLAIM_MAX + 1)));
        previous[b] = answered;
      end
    end
    bist_wait(bist_limit(), status);
    read_masks(done, fails);
    if (status !== 8'h02 || done !== 16'hFFFF || fails !== 16'h0000)
      fail($sformatf("BIST with a waiter on every bank: status %h, done %h, fail %h", status, done,
                     fails));
    model.bist_finished(16'hFFFF);
  endtask

  // Port 6 streams into bank 9, so the gaps in its responses time each claim
  // to the cycle. It is granted in the cycle before a claim, and once denied
  // it asks only in every second cycle, so after a timeout of T it is
  // granted in cycle T of the claim when T is even and T + 1 when odd. The
  // next claim starts 64 to 84 cycles after the lock goes off.
  task automatic lock_case(int passes, logic [15:0] timeout);
    int          stream [$];
    int          waiters [$];
    longint      gaps [$];
    longint      gap_starts [$];
    longint      claim;
    longint      gap;
    longint      other;
    longint      bank_9_end;
    int          timeout_cycles;
    int          left;
    logic [7:0]  status;
    logic [7:0]  done_high;
    logic [15:0] done;
    logic [15:0] fails;
    logic [63:0] data;
    string       seen;

    timeout_cycles = effective_timeout(timeout);
    set_lock_timeout(timeout);
    bist_setup(16'h0E00, 16'h0400, passes);
    for (int i = 0; i < 400; i++)
      stream.push_back(issue(6, OP_LOAD, own_addr(6, i % 24, 9), '0));
    cycles(20);
    bist_go();
    while (edge_count - last_response[6] < 20)
      @(cycle_done);
    claim = last_response[6] - 3;

    // waiting ports and an untouched bank
    waiters.push_back(issue(0, OP_LOAD, own_addr(0, 0, 9), '0));
    waiters.push_back(issue(3, OP_LR, own_addr(3, 1, 9), '0));
    waiters.push_back(issue(4, OP_SC, own_addr(4, 0, 9), random_data()));
    void'(issue(5, OP_STORE, own_addr(5, 1, 9), random_data()));
    timed_load(1, own_addr(1, 0, 8), other);
    if (other != LOAD_LATENCY)
      fail($sformatf("a load of a bank outside the test took %0d cycles", other));
    foreach (waiters[k]) begin
      wait_result(waiters[k], data);
      if (result_edge[waiters[k]] > claim + timeout_cycles + ARB_ROUND + 4)
        fail($sformatf("timeout %0d: port answered %0d cycles after the claim, bound %0d", timeout,
                       result_edge[waiters[k]] - claim, timeout_cycles + ARB_ROUND + 4));
    end

    // Bank 11 is past its timeout with nobody waiting, so a load there is
    // denied once and granted two cycles later, when it asks again.
    while (edge_count < claim + timeout_cycles + 300)
      @(cycle_done);
    timed_load(1, own_addr(1, 1, 11), other);
    if (other != LOAD_LATENCY + 2)
      fail($sformatf("timeout %0d: a load of a bank past its timeout took %0d cycles", timeout, other));

    // Bank 10 has nobody waiting, so it keeps its lock and ends well before
    // a bank 9 that was cut.
    bank_9_end = 0;
    for (left = passes; left * MARCH_ACCESSES > timeout_cycles; left -= timeout_cycles / MARCH_ACCESSES)
      bank_9_end += timeout_cycles + RECLAIM_MIN;
    bank_9_end += left * MARCH_ACCESSES;
    if (bank_9_end > passes * MARCH_ACCESSES + 300) begin
      while (edge_count < claim + passes * MARCH_ACCESSES + 140)
        @(cycle_done);
      ring_read(0, REG_BIST_DONE_HI, done_high);
      if (done_high[2:1] !== 2'b10)
        fail($sformatf("timeout %0d: done mask high byte %h between the ends of banks 10 and 9",
                       timeout, done_high));
    end

    bist_wait(bist_limit(), status);
    read_masks(done, fails);
    if (status !== 8'h02 || done !== 16'h0E00 || fails !== 16'h0400)
      fail($sformatf("timeout %0d, %0d passes: BIST status %h, done %h, fail %h", timeout, passes,
                     status, done, fails));
    model.bist_finished(16'h0E00);
    wait_idle();

    // one gap for each claim, a full timeout for each cut one
    for (int i = 1; i < stream.size(); i++) begin
      gap = result_edge[stream[i]] - result_edge[stream[i - 1]];
      if (gap > 100) begin
        gaps.push_back(gap);
        gap_starts.push_back(result_edge[stream[i - 1]]);
      end
    end
    seen = "";
    foreach (gaps[k])
      seen = {seen, $sformatf(" %0d", gaps[k])};
    $display("lock timeout %0d, %0d passes: port 6 stopped for%s cycles", timeout, passes, seen);
    left = passes;
    for (int k = 0; left > 0; k++) begin
      if (k >= gaps.size()) begin
        fail($sformatf("timeout %0d, %0d passes: %0d claims seen, %0d passes left", timeout, passes,
                       gaps.size(), left));
        break;
      end
      if (left * MARCH_ACCESSES > timeout_cycles) begin
        if (gaps[k] != timeout_cycles + 1 + timeout_cycles % 2)
          fail($sformatf("timeout %0d: claim %0d held port 6 off for %0d cycles, expected %0d", timeout,
                         k, gaps[k], timeout_cycles + 1 + timeout_cycles % 2));
        other = k + 1 < gaps.size() ? gap_starts[k + 1] - gap_starts[k] - timeout_cycles : -1;
        if (k + 1 < gaps.size() && (other < RECLAIM_MIN || other > RECLAIM_MAX))
          fail($sformatf("timeout %0d: claim %0d started %0d cycles after the lock went off, expected %0d to %0d",
                         timeout, k + 1, other, RECLAIM_MIN, RECLAIM_MAX));
        left -= timeout_cycles / MARCH_ACCESSES;
      end else begin
        if (gaps[k] < left * MARCH_ACCESSES + 1 || gaps[k] > left * MARCH_ACCESSES + 3)
          fail($sformatf("timeout %0d: last claim held port 6 off for %0d cycles with %0d passes left",
                         timeout, gaps[k], left));
        left = 0;
        if (gaps.size() != k + 1)
          fail($sformatf("timeout %0d, %0d passes: %0d claims, expected %0d", timeout, passes,
                         gaps.size(), k + 1));
      end
    end
    read_back(16'h0E00, 2);
  endtask

  // Stretches of more than 100 cycles without a response to any of the
  // tags, each as the cycle of the response before it and its length.
  task automatic response_gaps(int tags [$], output longint starts [$], output longint lengths [$]);
    longint edges [$];
    foreach (tags[i])
      if (result_edge.exists(tags[i]))
        edges.push_back(result_edge[tags[i]]);
    edges.sort();
    starts.delete();
    lengths.delete();
    for (int i = 1; i < edges.size(); i++) begin
      if (edges[i] - edges[i - 1] > 100) begin
        starts.push_back(edges[i - 1]);
        lengths.push_back(edges[i] - edges[i - 1]);
      end
    end
  endtask

  // The example of the lock timeout section: two passes, LOCK_TIMEOUT 3000
  // and port 2 streaming one word of bank 4 throughout. Port 2 is granted
  // in the cycle before the first claim and asks in the claim's even cycles.
  // It is never denied between the claims, so when the engine asks again in
  // cycle 3064 it is the first present requester after the pointer and wins
  // at once. A second claim of one pass can only finish the run if the first
  // completed its pass.
  task automatic lock_example();
    longint      starts [$];
    longint      lengths [$];
    longint      claim;
    longint      second;
    int          served;
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;

    set_lock_timeout(16'd3000);
    bist_setup(16'h0010, 16'h0000, 2);
    stream_on[2] = 1'b1;
    fork
      stream_bank(2, 4, 0);
    join_none
    cycles(50);
    bist_go();
    bist_wait(bist_limit(), status);
    stream_on[2] = 1'b0;
    read_masks(done, fails);
    if (status !== 8'h02 || done !== 16'h0010 || fails !== 16'h0000)
      fail($sformatf("lock example: BIST status %h, done %h, fail %h", status, done, fails));
    wait_idle();
    model.bist_finished(16'h0010);

    response_gaps(stream_tags[2], starts, lengths);
    if (starts.size() != 2) begin
      fail($sformatf("lock example: port 2 was held off %0d times, expected twice", starts.size()));
      return;
    end
    claim  = starts[0] - 3;
    second = starts[1] - 3 - claim;
    served = 0;
    foreach (stream_tags[2][i])
      if (result_edge[stream_tags[2][i]] > starts[0] && result_edge[stream_tags[2][i]] <= starts[1])
        served++;
    $display("lock example: port 2 granted again in cycle %0d, %0d grants, second claim in cycle %0d, %s %0d",
             starts[0] + lengths[0] - 4 - claim, served, second, "port 2 granted again in cycle",
             starts[1] + lengths[1] - 4 - claim);
    if (starts[0] + lengths[0] - 4 - claim != 3000)
      fail($sformatf("lock example: port 2 granted again in cycle %0d of the first claim, expected 3000",
                     starts[0] + lengths[0] - 4 - claim));
    if (served != RECLAIM_MIN)
      fail($sformatf("lock example: port 2 granted %0d times between the claims, expected %0d (cycles 3000 to 3063)",
                     served, RECLAIM_MIN));
    if (second != 3000 + RECLAIM_MIN)
      fail($sformatf("lock example: second claim in cycle %0d, expected %0d", second, 3000 + RECLAIM_MIN));
    if (lengths[1] != MARCH_ACCESSES + 1)
      fail($sformatf("lock example: second claim held port 2 off for %0d cycles, expected %0d (one whole pass)",
                     lengths[1], MARCH_ACCESSES + 1));
  endtask

  // Ports 2 and 6 offer a load or a store to random rows of a bank under
  // test in every cycle, so once the lock is off one of them waits in every
  // cycle. At T = 2560 the first claim is cut right after the first pass.
  // The engine must claim again within 84 cycles and run the second pass
  // whole while both ports keep streaming. The run must then be seen done
  // within the limit of check_run_time, plus one round for the first claim
  // and 84 cycles for the second.
  task automatic lock_two_streams(int bank);
    int          tags [$];
    longint      starts [$];
    longint      lengths [$];
    longint      limit;
    longint      took;
    longint      between;
    bit          in_time;
    logic [15:0] banks;
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;

    banks = 16'(1 << bank);
    set_lock_timeout(16'd0);
    bist_setup(banks, 16'h0000, 2);
    stream_on[2] = 1'b1;
    stream_on[6] = 1'b1;
    fork
      stream_bank(2, bank, 50);
      stream_bank(6, bank, 50);
    join_none
    cycles(50);
    bist_go();

    limit  = 2 * MARCH_ACCESSES + ARB_ROUND + RECLAIM_MAX + 700;
    status = '0;
    while (edge_count - bist_started < limit && status[STATUS_DONE] !== 1'b1 &&
           status[STATUS_ABORTED] !== 1'b1)
      read_status(status);
    took    = edge_count - bist_started;
    in_time = status === 8'h02;
    if (!in_time)
      fail($sformatf("ports 2 and 6 streaming on bank %0d: BIST status %h %0d cycles after the start, %s %0d",
                     bank, status, took, "expected done within", limit));
    else if (took < 2 * MARCH_ACCESSES + RECLAIM_MIN - 150)
      fail($sformatf("ports 2 and 6 streaming on bank %0d: BIST done only %0d cycles after the start", bank,
                     took));
    stream_on[2] = 1'b0;
    stream_on[6] = 1'b0;
    if (!in_time)
      bist_wait(bist_limit(), status);
    read_masks(done, fails);
    if (done !== banks || fails !== 16'h0000)
      fail($sformatf("ports 2 and 6 streaming on bank %0d: BIST done %h, fail %h", bank, done, fails));
    wait_idle();
    model.bist_finished(banks);

    // the claims as stretches without a load response on either port
    tags = stream_tags[2];
    foreach (stream_tags[6][i])
      tags.push_back(stream_tags[6][i]);
    response_gaps(tags, starts, lengths);
    $display("ports 2 and 6 streaming on bank %0d: BIST done after %0d cycles, %0d claims", bank, took,
             starts.size());
    if (!in_time)
      return;
    if (starts.size() != 2) begin
      fail($sformatf("ports 2 and 6 streaming on bank %0d: %0d claims, expected a cut one and a whole one",
                     bank, starts.size()));
    end else begin
      between = starts[1] - starts[0] - lengths[0];
      if (lengths[0] <= MARCH_ACCESSES || lengths[1] <= MARCH_ACCESSES)
        fail($sformatf("ports 2 and 6 streaming on bank %0d: claims of %0d and %0d cycles, expected a pass each",
                       bank, lengths[0], lengths[1]));
      if (between > RECLAIM_MAX - 1)
        fail($sformatf("ports 2 and 6 streaming on bank %0d: the ports were served for %0d cycles between claims",
                       bank, between));
    end
  endtask

  // A port keeps count loads to a bank under test unanswered, and no other
  // port uses the bank. At T = 2560 each of the four passes is a claim, and
  // three are cut. When the lock goes off the port's waiting loads are
  // granted a round apart, all before the engine asks again, so a load waits
  // for one claim at most: three cycles to its first ask, T, a round for each
  // of the port's loads up to itself, and four cycles to its response.
  task automatic lock_queued_loads(int port, int bank, int count);
    logic [15:0] banks;
    int          bound;
    int          late;
    int          tag;
    longint      worst;
    longint      took;
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;

    banks = 16'(1 << bank);
    set_lock_timeout(16'd0);
    bist_setup(banks, 16'h0000, MAX_PASSES);
    stream_on[port] = 1'b1;
    fork
      keep_loads(port, bank, count);
    join_none
    cycles(20);
    bist_go();
    bist_wait(bist_limit(), status);
    took = edge_count - bist_started;
    stream_on[port] = 1'b0;
    read_masks(done, fails);
    if (status !== 8'h02 || done !== banks || fails !== 16'h0000)
      fail($sformatf("%0d loads kept on bank %0d: BIST status %h, done %h, fail %h", count, bank, status, done,
                     fails));
    if (took < MAX_PASSES * MARCH_ACCESSES + 3 * RECLAIM_MIN - 150 ||
        took > MAX_PASSES * MARCH_ACCESSES + 3 * RECLAIM_MAX + ARB_ROUND + 700)
      fail($sformatf("%0d loads kept on bank %0d: BIST of %0d passes seen done %0d cycles after its start", count,
                     bank, MAX_PASSES, took));
    wait_idle();
    model.bist_finished(banks);

    bound = effective_timeout(16'd0) + count * ARB_ROUND + LOAD_LATENCY;
    late  = 0;
    worst = 0;
    tag   = 0;
    foreach (stream_tags[port][i]) begin
      if (latency_of(stream_tags[port][i]) > worst) begin
        worst = latency_of(stream_tags[port][i]);
        tag   = stream_tags[port][i];
      end
      if (latency_of(stream_tags[port][i]) > bound)
        late++;
    end
    $display("port %0d with %0d loads kept on bank %0d: %0d loads, the longest %0d cycles", port, count, bank,
             stream_tags[port].size(), worst);
    if (worst < effective_timeout(16'd0))
      fail($sformatf("port %0d with %0d loads kept on bank %0d: no load waited for a claim, the longest %0d cycles",
                     port, count, bank, worst));
    if (late != 0)
      fail($sformatf("port %0d with %0d loads kept on bank %0d: %0d of %0d took over %0d cycles, %s %0d",
                     port, count, bank, late, stream_tags[port].size(), bound,
                     "the longest, transferred in cycle", accept_edge[tag]));
  endtask

  // The load of the port that was waiting at edge held must have waited
  // since the claim began. The new T reaches the core in cycle x, no later
  // than 16 ring cycles after edge from. The claim is older than it, so the
  // engine's last grant is in cycle x + 1, and the load is granted within a
  // round of x + 2. Every load is answered within T + 27 cycles of its
  // transfer, with the old T until the new one can have arrived.
  task automatic check_lock_released(int port, string what, longint held, longint from, int old_timeout,
                                     int new_timeout);
    longint crossing;
    longint deadline;
    int     waiting;
    int     tag;
    int     bound;

    crossing = longint'(16.0 * ring_period_ns / period_ns) + 1;
    deadline = from + crossing + 2 + ARB_ROUND + 4;
    waiting  = -1;
    foreach (stream_tags[port][i]) begin
      tag = stream_tags[port][i];
      if (accept_edge[tag] <= held && result_edge[tag] > held)
        waiting = tag;
      bound = accept_edge[tag] > from + crossing ? new_timeout : old_timeout;
      if (latency_of(tag) > bound + ARB_ROUND + LOAD_LATENCY)
        fail($sformatf("%s: port %0d load transferred in cycle %0d answered after %0d cycles, bound %0d", what,
                       port, accept_edge[tag], latency_of(tag), bound + ARB_ROUND + LOAD_LATENCY));
    end
    if (waiting < 0) begin
      fail($sformatf("%s: no load of port %0d waiting in cycle %0d", what, port, held));
      return;
    end
    $display("%s: the waiting load answered %0d cycles after cycle %0d, bound %0d", what,
             result_edge[waiting] - from, from, deadline - from);
    if (accept_edge[waiting] > bist_started + 200)
      fail($sformatf("%s: the lock went off before cycle %0d, the load waiting then was transferred in %0d", what,
                     held, accept_edge[waiting]));
    if (result_edge[waiting] > deadline)
      fail($sformatf("%s: the waiting load answered in cycle %0d, %0d cycles after cycle %0d, bound %0d", what,
                     result_edge[waiting], result_edge[waiting] - from, from, deadline - from));
  endtask

  // LOCK_TIMEOUT 7783 is lowered to 2589 about 4526 cycles into the first
  // claim of four passes while one port keeps a load waiting on the bank.
  // The low half goes first, and the mix of 7709 is still above the claim's
  // age. With 2589 the claim is older than T and ends at once.
  task automatic lock_timeout_lowered(int port, int bank);
    logic [15:0] banks;
    longint      taken;
    int          tag;
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;

    banks = 16'(1 << bank);
    set_lock_timeout(16'd7783);
    bist_setup(banks, 16'h0000, MAX_PASSES);
    stream_on[port] = 1'b1;
    fork
      keep_loads(port, bank, 1);
    join_none
    cycles(20);
    bist_go();
    while (edge_count < bist_started + 4526)
      @(cycle_done);
    ring_write(0, REG_LOCK_TIMEOUT_LO, 8'h1D);
    tag = ring_send(1'b1, 0, REG_LOCK_TIMEOUT_HI, 8'h0A);
    while (ring_tx.size() != 0)
      @(ring_cycle_done);
    taken = edge_count;
    ring_wait(tag, status);
    bist_wait(bist_limit(), status);
    stream_on[port] = 1'b0;
    read_masks(done, fails);
    if (status !== 8'h02 || done !== banks || fails !== 16'h0000)
      fail($sformatf("LOCK_TIMEOUT lowered in a claim: BIST status %h, done %h, fail %h", status, done, fails));
    wait_idle();
    model.bist_finished(banks);
    check_lock_released(port, "LOCK_TIMEOUT lowered to 2589", taken, taken, 7783, 2589);
  endtask

  // A ring reset of minimum length about 5000 cycles into a claim at
  // LOCK_TIMEOUT 8969 gives the core the default of 4096, which the claim
  // has passed, so the claim ends once the defaults arrive, no later than
  // 16 ring cycles after ring_rst_n rises. The test keeps its banks and
  // passes.
  task automatic lock_ring_reset(int port, int bank);
    logic [15:0] banks;
    longint      fall;
    longint      rise;
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;

    banks = 16'(1 << bank);
    set_lock_timeout(16'd8969);
    bist_setup(banks, 16'h0000, MAX_PASSES);
    stream_on[port] = 1'b1;
    fork
      keep_loads(port, bank, 1);
    join_none
    cycles(20);
    bist_go();
    while (edge_count < bist_started + 5000)
      @(cycle_done);
    fall = edge_count;
    ring_reset(ring_reset_min_ns());
    rise = edge_count;
    ring_ready();
    config_settle();
    bist_wait(bist_limit(), status);
    stream_on[port] = 1'b0;
    read_masks(done, fails);
    if (status !== 8'h02 || done !== banks || fails !== 16'h0000)
      fail($sformatf("ring reset in a claim: BIST status %h, done %h, fail %h", status, done, fails));
    wait_idle();
    model.bist_finished(banks);
    check_lock_released(port, "ring reset in a claim older than 4096", fall, rise, 8969,
                        int'(LOCK_TIMEOUT_RESET));
  endtask

  // One pass at LOCK_TIMEOUT 3000 ends before its timeout with the other
  // seven ports waiting on the bank, one load each, and the next start on
  // the bank reaches the core as soon after the end as the ring allows. The
  // lock goes off in cycle L, one pass after the claim. Every waiter is
  // granted within a round of L and answered four cycles later, and the new
  // claim must not come before L + 64. Seven waiters keep the arbiter busy
  // for most of that round, so a claim made at once on the new start would
  // hold some of them off a second time.
  //
  // A start while RUNNING is ignored, and the ring cannot aim a start at a
  // core cycle. Each attempt therefore repeats the first run and sends the
  // second start one ring cycle later than the attempt before, beginning
  // exactly one pass after the first start, since an earlier one reaches
  // the core before the first run can end. An ignored attempt still checks
  // its waiters and the first run's masks.
  task automatic lock_next_start(int port, int bank);
    logic [15:0] banks;
    int          waiters [int];
    int          tag;
    int          ring_cycle;
    longint      crossing;
    longint      first_beat;
    longint      second_beat;
    longint      second_ring_edge;
    longint      lock_off;
    longint      reclaim;
    longint      latest;
    longint      answered;
    longint      last_answer;
    longint      starts [$];
    longint      lengths [$];
    bit          accepted;
    string       outcome;
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;

    banks      = 16'(1 << bank);
    ring_cycle = int'(ring_period_ns / period_ns);
    crossing   = longint'(16.0 * ring_period_ns / period_ns) + 1;
    accepted   = 1'b0;
    set_lock_timeout(16'd3000);
    for (int attempt = 0; attempt <= 16 && !accepted; attempt++) begin
      bist_setup(banks, 16'h0000, 1);
      stream_on[port] = 1'b1;
      fork
        stream_bank(port, bank, 0);
      join_none
      cycles(50);

      // first start
      bist_passes_started = 1;
      tag = ring_send(1'b1, 0, REG_BIST_CTRL, 8'h01);
      while (ring_tx.size() != 0)
        @(ring_cycle_done);
      first_beat   = edge_count;
      bist_started = edge_count;
      ring_wait(tag, status);

      // one load waiting on every other port
      while (edge_count - last_response[port] < 20)
        @(cycle_done);
      waiters.delete();
      for (int p = 0; p < NUM_PORTS; p++)
        if (p != port)
          waiters[p] = issue(p, OP_LOAD, own_addr(p, 0, bank), '0);

      // second start
      while (edge_count + 3 * ring_cycle < first_beat + MARCH_ACCESSES + attempt * ring_cycle)
        @(ring_cycle_done);
      model.bist_claim(banks, edge_count);
      tag = ring_send(1'b1, 0, REG_BIST_CTRL, 8'h01);
      while (ring_tx.size() != 0)
        @(ring_cycle_done);
      second_beat      = edge_count;
      second_ring_edge = ring_edge_count;

      // A status read shows the start only 32 ring cycles after its data
      // beat, and until then a DONE may still be the first run's.
      while (ring_edge_count < second_ring_edge + 32)
        @(ring_cycle_done);
      bist_wait(bist_limit(), status);
      stream_on[port] = 1'b0;
      read_masks(done, fails);
      wait_idle();
      model.bist_finished(banks);

      // one claim for each accepted start
      response_gaps(stream_tags[port], starts, lengths);
      accepted = starts.size() == 2;
      outcome  = accepted ? "accepted" : "ignored";
      if (status !== 8'h02 || done !== banks || fails !== 16'h0000)
        fail($sformatf("next start on bank %0d: BIST status %h, done %h, fail %h after the %s run", bank, status,
                       done, fails, accepted ? "second" : "first"));
      if (starts.size() == 0 || starts.size() > 2) begin
        fail($sformatf("next start on bank %0d: port %0d held off %0d times, expected once for each run", bank,
                       port, starts.size()));
        return;
      end

      // end of the first run
      lock_off = starts[0] - 3 + MARCH_ACCESSES;
      if (lengths[0] < MARCH_ACCESSES + 1 || lengths[0] > MARCH_ACCESSES + ARB_ROUND + 1)
        fail($sformatf("next start on bank %0d: first claim held port %0d off for %0d cycles, %s", bank, port,
                       lengths[0], "expected one pass"));
      last_answer = 0;
      foreach (waiters[p]) begin
        answered = result_edge[waiters[p]];
        if (answered > last_answer)
          last_answer = answered;
        if (answered > lock_off + ARB_ROUND + 4)
          fail($sformatf("next start on bank %0d: port %0d load waiting when the lock went off in cycle %0d %s",
                         bank, p, lock_off, $sformatf("answered %0d cycles later, bound %0d", answered - lock_off,
                                                      ARB_ROUND + 4)));
      end
      $display("next start on bank %0d, attempt %0d: data beat %0d cycles after one pass, %s, %s %0d", bank,
               attempt, second_beat - first_beat - MARCH_ACCESSES, outcome, "waiters answered by L +",
               last_answer - lock_off);
    end
    if (!accepted) begin
      fail($sformatf("next start on bank %0d: no start accepted up to 16 ring cycles after one pass", bank));
      return;
    end

    // claim of the new run
    reclaim = starts[1] - 3;
    latest  = lock_off + RECLAIM_MIN > second_beat + crossing ? lock_off + RECLAIM_MIN : second_beat + crossing;
    latest += ARB_ROUND;
    $display("next start on bank %0d: lock off in cycle L = %0d, new claim in cycle L + %0d", bank, lock_off,
             reclaim - lock_off);
    if (reclaim < lock_off + RECLAIM_MIN || reclaim > latest)
      fail($sformatf("next start on bank %0d: new claim in cycle L + %0d, expected L + %0d to L + %0d", bank,
                     reclaim - lock_off, RECLAIM_MIN, latest - lock_off));
    if (lengths[1] < MARCH_ACCESSES + 1 || lengths[1] > MARCH_ACCESSES + 3)
      fail($sformatf("next start on bank %0d: second claim held port %0d off for %0d cycles, %s", bank, port,
                     lengths[1], "expected one pass"));
    read_back(banks, 2);
  endtask

  // BIST on every bank, injected failures, pass counts, and ports working
  // beside it.
  task automatic test_bist();
    logic [11:0] word;
    logic [63:0] data;
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;
    longint      took;
    int          tag;

    stuck_limit = 3 * MARCH_ACCESSES + 2000;
    bist_check(16'hFFFF, 16'h0000, 2);
    bist_check(16'h0000, 16'h0000);

    // a failure injected on every bank
    bist_check(16'hFFFF, 16'hFFFF);

    // a second start and a new pass count while running are both ignored
    bist_start(16'h00FF, 16'h0000);
    cycles(1500);
    ring_write(0, REG_BIST_PASSES, 8'h03);
    ring_write(0, REG_BIST_CTRL, 8'h01);
    bist_wait(bist_limit(), status);
    took = edge_count - bist_started;
    read_masks(done, fails);
    if (status !== 8'h02 || done !== 16'h00FF || fails !== 16'h0000)
      fail($sformatf("BIST with a second start: status %h, done %h, fail %h", status, done, fails));
    check_run_time(1, took);
    model.bist_finished(16'h00FF);
    read_back(16'hFFFF, 1);
    ring_read(0, REG_BIST_PASSES, status);

    // A reservation in a claimed bank is lost. In the second pass a fail
    // bit is injected, which counts, and the pass count is written again,
    // which does not.
    fill(16'hF0F0, 2);
    word = own_addr(2, 0, 1);
    tag = issue(2, OP_STORE, word, random_data());
    tag = issue(2, OP_LR, word, '0);
    wait_result(tag, data);
    bist_start(16'h0F0F, 16'h0101, 2);
    for (int p = 0; p < NUM_PORTS; p++)
      random_traffic(p, 200, 16'hF0F0, 3, 2, 40, 5, 5);
    while (edge_count < bist_started + MARCH_ACCESSES + 400)
      @(cycle_done);
    ring_write(0, REG_BIST_INJECT_LO, 8'h03);
    ring_write(0, REG_BIST_PASSES, 8'h00);
    wait_idle();
    bist_wait(bist_limit(), status);
    took = edge_count - bist_started;
    read_masks(done, fails);
    if (status !== 8'h02 || done !== 16'h0F0F || fails !== 16'h0103)
      fail($sformatf("BIST of banks 0F0F: status %h, done %h, fail %h", status, done, fails));
    check_run_time(2, took);
    model.bist_finished(16'h0F0F);
    read_back(16'h0F0F, 2);
    tag = issue(2, OP_SC, word, random_data());
    wait_result(tag, data);
    if (data !== 64'd1)
      fail($sformatf("SC after a BIST claim of its bank returned %h", data));
    fill(16'h0F0F, 2);
    read_back(16'hFFFF, 2);
    scan_shift_keeps_arrays();
  endtask

  // The functional outputs mean nothing during a shift, and both resets
  // follow it. The arrays must come through unchanged.
  task automatic scan_shift_keeps_arrays();
    fill(16'hFFFF, 1);
    @(negedge clk);
    shifting = 1'b1;
    scan_en  = 1'b1;
    repeat (60) begin
      scan_in = {13'($urandom), $urandom};
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    fork
      core_reset(core_reset_min_ns());
      ring_reset(ring_reset_min_ns());
    join
    core_ready();
    ring_ready();
    shifting = 1'b0;
    read_back(16'hFFFF, 1);
  endtask

  // Every register of every node, back-to-back and broken frames, and ring
  // writes while the core uses the same registers.
  task automatic test_ring();
    logic [7:0] data;
    logic [7:0] value;
    int         tag;

    // write then read each register of each node, frames back to back
    for (int node = 0; node < NUM_NODES + 2; node++) begin
      for (int register = 0; register < (node == 0 ? 16 : node <= NUM_PORTS ? 3 : 1); register++) begin
        value = 8'($urandom);
        if (node == 0 && register == REG_BIST_CTRL)
          value[0] = 1'b0;
        void'(ring_send(1'b1, node, 8'(register), value));
        tag = ring_send(1'b0, node, 8'(register), 8'($urandom));
      end
      ring_wait(tag, data);
    end

    // status registers ignore writes, and read aborted since power-on
    begin
      logic [15:0] done;
      logic [15:0] fails;
      read_status(data);
      read_masks(done, fails);
      if (data !== 8'h04 || done !== 16'h0000 || fails !== 16'h0000)
        fail($sformatf("status %h, done %h, fail %h after writes to them, expected 04, 0, 0", data,
                       done, fails));
    end

    // frames with a gap are abandoned, whether or not the nodes pass them on
    ring_partial_allowed = 2;
    ring_tx.push_back({2'b01, 8'h81});
    ring_tx.push_back({2'b01, REG_TILE_CTRL});
    ring_tx.push_back({2'b00, 8'h00});
    ring_tx.push_back({2'b01, 8'h81});
    ring_tx.push_back({2'b00, 8'h00});
    ring_cycles(20);
    ring_partial_allowed = 0;
    ring_read(1, REG_TILE_CTRL, data);

    // defaults back, then ring use of registers that the core is using
    for (int node = 1; node <= NUM_PORTS; node++)
      void'(ring_send(1'b1, node, REG_TILE_CTRL, TILE_CTRL_RESET));
    set_lock_timeout(LOCK_TIMEOUT_RESET);
    ring_write(0, REG_BIST_BANKS_LO, 8'h00);
    ring_write(0, REG_BIST_BANKS_HI, 8'h00);
    ring_write(0, REG_BIST_INJECT_LO, 8'h00);
    ring_write(0, REG_BIST_INJECT_HI, 8'h00);
    ring_write(0, REG_ARB_CTRL, ARB_CTRL_RESET);

    fill(16'hFFFF, 2);
    for (int p = 0; p < NUM_PORTS; p++)
      random_traffic(p, 400, 16'h0C30, 1, 2, 40, 5, 5);
    for (int i = 0; i < 10; i++) begin
      value = {4'($urandom_range(15)), 3'd0, 1'($urandom)};
      ring_write(1 + $urandom_range(NUM_PORTS - 1), REG_TILE_CTRL, value);
      ring_write(0, REG_ARB_CTRL, {7'd0, 1'($urandom)});
    end
    wait_idle();
    set_config(TILE_CTRL_RESET, ARB_CTRL_RESET);

    // status and masks read while the engine writes them
    ring_bist_status_watch(16'h3C00, 16'h0400, 2);
    read_back(16'h3FFF, 2);
  endtask

  // A pass count written during the run is stored but not used.
  task automatic ring_bist_status_watch(logic [15:0] banks, logic [15:0] inject, int passes);
    logic [7:0]  status;
    logic [15:0] done;
    logic [15:0] fails;
    logic [15:0] done_before;
    logic [15:0] fails_before;
    bit          seen_running;
    longint      took;

    bist_start(banks, inject, passes);
    done_before  = '0;
    fails_before = '0;
    seen_running = 1'b0;
    for (int i = 0; i < 200; i++) begin
      if (i == 1)
        ring_write(0, REG_BIST_PASSES, 8'(passes % MAX_PASSES));
      read_status(status);
      read_masks(done, fails);
      took = edge_count - bist_started;
      if (status[STATUS_RUNNING] === 1'b1)
        seen_running = 1'b1;
      if (done != 0 && took < longint'(passes * MARCH_ACCESSES) - 150)
        fail($sformatf("BIST done mask %h %0d cycles into a run of %0d passes", done, took, passes));
      if ((done & ~banks) != 0 || (fails & ~(banks & inject)) != 0)
        fail($sformatf("BIST masks done %h fail %h outside banks %h", done, fails, banks));
      if ((done_before & ~done) != 0 || (fails_before & ~fails) != 0)
        fail($sformatf("BIST masks went back: done %h to %h, fail %h to %h", done_before, done,
                       fails_before, fails));
      if (status[STATUS_RUNNING] === 1'b1 && status[STATUS_DONE] === 1'b1)
        fail($sformatf("BIST status %h is running and done", status));
      done_before  = done;
      fails_before = fails;
      if (status[STATUS_DONE] === 1'b1)
        break;
    end
    if (!seen_running || status !== 8'h02 || done !== banks || fails !== (banks & inject))
      fail($sformatf("BIST watched: running seen %0d, status %h, done %h, fail %h", seen_running,
                     status, done, fails));
    if (took > longint'(passes * MARCH_ACCESSES) + 1400)
      fail($sformatf("BIST of %0d passes seen done %0d cycles after its start", passes, took));
    model.bist_finished(banks);
  endtask

  // Core reset alone: at several phases of the cycle with every port
  // holding a request, at its minimum length, in mid-traffic, and landing
  // in each core cycle of a ring-to-core transfer.
  task automatic test_reset_core();
    logic [7:0]  data;
    real         phases [6];

    phases[0] = 0.05;
    phases[1] = 0.2;
    phases[2] = 0.4;
    phases[3] = 0.6;
    phases[4] = 0.8;
    phases[5] = 0.95;
    fill(16'hFFFF, 2);

    foreach (phases[i]) begin
      for (int p = 0; p < NUM_PORTS; p++)
        random_traffic(p, 80, 16'hFFFF >> (i % 3), 0, 2, 40, 5, 5);
      cycles(20 + $urandom_range(40));
      @(posedge clk);
      core_reset_at(phases[i], core_reset_min_ns() + 0.13 * i);
      core_ready();
      wait_idle();
      $display("reset at %0.2f of the cycle: ready %0d cycles after the release", phases[i],
               ready_after_reset);
      if (ready_after_reset < 0 || ready_after_reset > 16 * 10 + 40)
        fail($sformatf("dsp_req_ready not back %0d cycles after the core reset", ready_after_reset));
    end
    read_back(16'hFFFF, 2);

    // the ring keeps its registers through a core reset
    ring_write(0, REG_BIST_INJECT_LO, 8'h02);
    ring_write(0, REG_BIST_BANKS_LO, 8'h06);
    ring_write(0, REG_BIST_PASSES, 8'h45);
    ring_write(1, REG_TILE_CTRL, 8'h40);
    config_settle();
    @(posedge clk);
    core_reset_at(0.5, core_reset_min_ns());
    core_ready();
    read_config_registers();
    ring_read(1, REG_TILE_CTRL, data);
    ring_write(1, REG_TILE_CTRL, TILE_CTRL_RESET);

    // landing in every core cycle of one and of two ring writes
    reset_sweep_after_writes(1'b1, 1'b0, 1, 1, 5);
    reset_sweep_after_writes(1'b1, 1'b0, 2, 3, 20);
    fill(16'h0006, 2);
    read_back(16'hFFFF, 2);
  endtask

  // Landing points of a reset after a ring write reaches the spine: every
  // core cycle for the first 48, which hold the core's side of the
  // handshake, then every third cycle until the handshake is long over.
  // A stride of 3 takes every third point throughout.
  localparam int LANDINGS = 64;

  function automatic int landing(int step, int stride = 1);
    int point;
    point = step * stride;
    return point < 48 ? point : 48 + 3 * (point - 48);
  endfunction

  // One or two ring writes of the injection mask, then a reset of the core,
  // the ring or both. A port holds a request through the reset, so it is
  // taken in the first cycle after it. The core must then hold the ring's
  // values, which a BIST run at one landing shows.
  task automatic reset_sweep_after_writes(bit core_side, bit ring_side, int writes, int stride,
                                          int bist_step);
    logic [7:0]  data;
    logic [15:0] inject;
    int          port;
    logic [11:0] word;

    for (int step = 0; landing(step, stride) <= landing(LANDINGS - 1); step++) begin
      port = step % NUM_PORTS;
      word = own_addr(port, 3, (step + 2) % NUM_BANKS);
      if (writes == 2)
        void'(ring_send(1'b1, 0, REG_BIST_INJECT_HI, 8'(1 << ((step + 3) % 8))));
      void'(ring_send(1'b1, 0, REG_BIST_INJECT_LO, 8'(1 << (step % 8))));
      while (ring_tx.size() != 0)
        @(ring_cycle_done);
      @(posedge clk);
      repeat (landing(step, stride)) @(posedge clk);
      void'(issue(port, OP_STORE, word, random_data()));
      void'(issue(port, OP_LOAD, word, '0));
      #((0.1 + 0.2 * (step % 5)) * period_ns);
      fork
        if (core_side)
          core_reset(core_reset_min_ns());
        if (ring_side)
          ring_reset(ring_reset_min_ns());
      join
      core_ready();
      ring_ready();
      wait_idle();
      if (step % 4 == 0) begin
        ring_read(0, REG_BIST_INJECT_LO, data);
        ring_read(0, REG_BIST_INJECT_HI, data);
      end
      if (step == bist_step) begin
        config_settle();
        inject = model.bist_inject();
        bist_check(16'h0101 | inject, inject, model.bist_passes());
      end
    end
  endtask

  // Ring reset alone: in mid-traffic, at its minimum length, a frame in the
  // first ring cycle after it, and landing in each core cycle of a transfer.
  task automatic test_reset_ring();
    logic [7:0]  data;
    int         tag;

    fill(16'hFFFF, 2);
    for (int i = 0; i < 3; i++) begin
      ring_write(0, REG_ARB_CTRL, 8'h00);
      ring_write(0, REG_LOCK_TIMEOUT_HI, 8'h0B);
      ring_write(0, REG_BIST_PASSES, 8'h02);
      for (int node = 1; node <= NUM_PORTS; node++)
        tag = ring_send(1'b1, node, REG_TILE_CTRL, 8'h30);
      ring_wait(tag, data);
      for (int p = 0; p < NUM_PORTS; p++)
        random_traffic(p, 300, 16'hFFFF, 1, 2, 40, 5, 5);
      cycles(50 + 20 * i);
      @(posedge ring_clk);
      #(0.1 * ring_period_ns * (i + 1));
      ring_reset(ring_reset_min_ns() + 1.7 * i);
      ring_ready();
      ring_read(0, REG_ARB_CTRL, data);
      ring_read(0, REG_LOCK_TIMEOUT_HI, data);
      ring_read(0, REG_BIST_PASSES, data);
      for (int node = 1; node <= NUM_PORTS; node++)
        ring_read(node, REG_TILE_CTRL, data);
      wait_idle();
    end

    // a ring reset in the middle of a frame drops it
    void'(ring_send(1'b1, 2, REG_TILE_CTRL, 8'h11));
    ring_cycles(1);
    ring_reset(ring_reset_min_ns());
    ring_tx.delete();
    ring_ready();
    ring_read(2, REG_TILE_CTRL, data);

    // a frame sent while the reset holds the ring is ignored
    fork
      ring_reset(2 * ring_reset_min_ns());
      begin
        ring_cycles(RING_RESET_MIN_CYCLES + 1);
        ring_tx.push_back({2'b01, 8'h83});
        ring_tx.push_back({2'b01, REG_TILE_CTRL});
        ring_tx.push_back({2'b01, 8'h55});
      end
    join
    ring_ready();
    ring_read(3, REG_TILE_CTRL, data);

    // frames running across the release are dropped, and so are those right behind them
    fork
      ring_reset(2 * ring_reset_min_ns());
      begin
        ring_cycles(RING_RESET_MIN_CYCLES + 2);
        for (int k = 0; k < 5; k++) begin
          ring_tx.push_back({2'b01, k % 2 ? 8'h80 : 8'h85});
          ring_tx.push_back({2'b01, k % 2 ? REG_ARB_CTRL : REG_TILE_CTRL});
          ring_tx.push_back({2'b01, 8'h36});
        end
      end
    join
    ring_ready();
    while (ring_tx.size() != 0)
      @(ring_cycle_done);
    ring_cycles(2);
    ring_read(0, REG_ARB_CTRL, data);
    ring_read(5, REG_TILE_CTRL, data);

    // a test in progress keeps its banks through a ring reset
    begin
      logic [7:0]  status;
      logic [15:0] done;
      logic [15:0] fails;
      longint      took;
      bist_start(16'h00C0, 16'h0080, 2);
      cycles(600);
      ring_reset(ring_reset_min_ns());
      ring_ready();
      config_settle();
      bist_wait(bist_limit(), status);
      took = edge_count - bist_started;
      read_masks(done, fails);
      if (status !== 8'h02 || done !== 16'h00C0 || fails !== 16'h0080)
        fail($sformatf("BIST through a ring reset: status %h, done %h, fail %h", status, done,
                       fails));
      check_run_time(2, took);
      model.bist_finished(16'h00C0);
    end

    // the sweeps' test runs one pass from the defaults
    ring_write(0, REG_BIST_PASSES, 8'h02);

    reset_sweep_after_writes(1'b0, 1'b1, 1, 1, 5);
    reset_sweep_after_writes(1'b0, 1'b1, 2, 3, 20);
    read_back(16'hFFFF, 2);
  endtask

  // Both resets together from a random state, and core resets during and
  // after BIST runs and in each core cycle of the start handshake.
  task automatic test_reset_both();
    logic [7:0]  status;
    int          offsets [2];

    stuck_limit = 3 * MARCH_ACCESSES + 2000;
    fill(16'hFFFF, 1);

    // both together, from traffic, configuration changes and a running test
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < NUM_PORTS; p++)
        random_traffic(p, 200, 16'h00FF, 2, 1, 40, 5, 5);
      ring_write(1 + $urandom_range(NUM_PORTS - 1), REG_TILE_CTRL, 8'($urandom));
      ring_write(0, REG_LOCK_TIMEOUT_LO, 8'($urandom));
      if (i % 2 == 0)
        bist_start(16'hFF00, 16'h0000);
      cycles(50 + $urandom_range(300));
      #(0.1 + 0.2 * i);
      fork
        core_reset(core_reset_min_ns());
        ring_reset(ring_reset_min_ns());
      join
      core_ready();
      ring_ready();
      wait_idle();
      check_no_rerun(16'hFF00);
      read_config_registers();
      for (int node = 1; node <= NUM_PORTS; node++)
        ring_read(node, REG_TILE_CTRL, status);
    end
    fill(16'hFFFF, 1);

    // core reset during a run: aborted, and never run again by itself
    offsets[0] = 100;
    offsets[1] = MARCH_ACCESSES - 40;
    foreach (offsets[i]) begin
      bist_start(16'h0030, 16'h0000);
      cycles(offsets[i]);
      @(posedge clk);
      core_reset_at(0.45, core_reset_min_ns());
      core_ready();
      check_no_rerun(16'h0030);
    end
    bist_check(16'h0030, 16'h0000);

    // core reset after a finished run
    @(posedge clk);
    core_reset_at(0.7, core_reset_min_ns());
    core_ready();
    check_no_rerun(16'h0030);

    // core reset landing in each core cycle of the start handshake
    ring_write(0, REG_BIST_BANKS_LO, 8'h00);
    ring_write(0, REG_BIST_BANKS_HI, 8'h10);
    config_settle();
    for (int step = 0; step < LANDINGS; step++) begin
      model.bist_claim(16'h1000, edge_count);
      void'(ring_send(1'b1, 0, REG_BIST_CTRL, 8'h01));
      while (ring_tx.size() != 0)
        @(ring_cycle_done);
      @(posedge clk);
      repeat (landing(step)) @(posedge clk);
      #((0.1 + 0.2 * (step % 5)) * period_ns);
      core_reset(core_reset_min_ns());
      core_ready();
      check_no_rerun(16'h1000);
    end
    bist_check(16'hFFFF, 16'h0000);
    fill(16'hFFFF, 1);
    read_back(16'hFFFF, 1);
  endtask

  // After a core reset no test runs: the banks answer at once, a word stored
  // after the reset stays, and the status reads aborted and not running.
  task automatic check_no_rerun(logic [15:0] banks);
    logic [7:0]  status;
    longint      latency;
    int          port;
    logic [11:0] word;

    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!banks[b])
        continue;
      port = b % NUM_PORTS;
      word = own_addr(port, 7, b);
      void'(issue(port, OP_STORE, word, random_data()));
      timed_load(port, word, latency);
      if (latency > LOAD_LATENCY + ARB_ROUND)
        fail($sformatf("bank %0d locked %0d cycles after a core reset", b, latency));
    end
    cycles(170);
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!banks[b])
        continue;
      port = b % NUM_PORTS;
      timed_load(port, own_addr(port, 7, b), latency);
      if (latency > LOAD_LATENCY + ARB_ROUND)
        fail($sformatf("bank %0d locked %0d cycles after a core reset", b, latency));
    end
    read_status(status);
    if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_ABORTED] !== 1'b1)
      fail($sformatf("BIST status %h after a core reset, expected aborted and not running", status));
  endtask

  // Random traffic with configuration changes, BIST beside the traffic and
  // resets of either clock at random times.
  task automatic test_random();
    logic [15:0] banks;
    logic [15:0] bist_banks;
    int          choice;

    stuck_limit = 12 * MARCH_ACCESSES + 2000;
    fill(16'hFFFF, 4);
    for (int round = 0; round < 8; round++) begin
      banks = 16'($urandom) | 16'h0001;
      for (int p = 0; p < NUM_PORTS; p++)
        random_traffic(p, 100 + $urandom_range(200), banks, $urandom_range(3), 4, 40, 8, 8);
      choice = $urandom_range(5);
      case (choice)
        0: begin
          ring_write(1 + $urandom_range(NUM_PORTS - 1), REG_TILE_CTRL,
                     {4'($urandom), 3'd0, 1'($urandom)});
          ring_write(0, REG_ARB_CTRL, {7'd0, 1'($urandom)});
        end
        1: begin
          cycles($urandom_range(300));
          #($urandom_range(900) / 1000.0 * period_ns);
          core_reset(core_reset_min_ns() + $urandom_range(30));
          core_ready();
        end
        2: begin
          cycles($urandom_range(300));
          #($urandom_range(900) / 1000.0 * period_ns);
          ring_reset(ring_reset_min_ns() + $urandom_range(30));
          ring_ready();
        end
        3: begin
          cycles($urandom_range(300));
          fork
            core_reset(core_reset_min_ns());
            ring_reset(ring_reset_min_ns());
          join
          core_ready();
          ring_ready();
        end
        default: begin
          wait_idle();
          bist_banks = ~banks;
          if (bist_banks != 0) begin
            logic [7:0]  status;
            logic [15:0] done;
            logic [15:0] fails;
            logic [15:0] shared;
            set_lock_timeout($urandom_range(1) ? 16'($urandom_range(2 * MARCH_ACCESSES)) :
                                                 16'(MARCH_ACCESSES + $urandom_range(2 * MARCH_ACCESSES)));
            bist_start(bist_banks, 16'($urandom) & bist_banks, 1 + $urandom_range(MAX_PASSES - 1));
            shared = bist_banks & 16'(1 << $urandom_range(NUM_BANKS - 1));
            for (int p = 0; p < NUM_PORTS; p++)
              random_traffic(p, 200, banks | shared, 1, 4, 40, 8, 8);
            bist_wait(bist_limit(), status);
            $display("BIST with passes %0d on banks %h, timeout %0d, traffic on %h: done after %0d cycles",
                     bist_passes_started, bist_banks, model.lock_timeout(), banks | shared,
                     edge_count - bist_started);
            read_masks(done, fails);
            if (status !== 8'h02 || done !== bist_banks || fails !== (bist_banks & model.bist_inject()))
              fail($sformatf("BIST of %0d passes, timeout %0d, beside traffic on bank %h: %s %h, %s %h, %s %h",
                             bist_passes_started, model.lock_timeout(), shared, "status", status,
                             "done", done, "fail", fails));
            model.bist_finished(bist_banks);
          end
        end
      endcase
      wait_idle();
    end
    read_back(16'hFFFF, 4);
  endtask

endmodule
