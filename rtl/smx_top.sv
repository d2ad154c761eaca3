// Top of the cluster interconnect: eight port tiles, the bank spine and 16
// SRAM banks. The spine arbitrates each bank in the cycle a tile's issue
// register is valid, drives the granted payload to the SRAM in the next cycle,
// and returns the read data through the per-port select in the cycle after.
module smx_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic [7:0]   dsp_req_valid,
  output logic [7:0]   dsp_req_ready,
  input  logic [15:0]  dsp_req_op,
  input  logic [95:0]  dsp_req_addr,
  input  logic [511:0] dsp_req_wdata,
  output logic [7:0]   dsp_rsp_valid,
  output logic [511:0] dsp_rsp_data,
  output logic [7:0]   dsp_stall,
  input  logic         scan_en,
  input  logic [44:0]  scan_in,
  output logic [44:0]  scan_out
);

  // Spine register map on the ring (node 0). Registers 0x08 to 0x0C are
  // status and 0x05 is the BIST start command. ARB_CTRL resets to 0x01,
  // LOCK_TIMEOUT to 0x1000 and every other register to 0, which for
  // BIST_PASSES (0x0D) means one pass.
  localparam int                NUM_REGS    = 14;
  localparam logic [8*16-1:0]   RESET_VALUE = 128'h10_00_01;
  localparam logic [15:0]       READ_ONLY   = 16'h1f00;
  localparam logic [15:0]       COMMAND     = 16'h0020;

  logic                   core_rst_n;
  logic                   ring_core_rst_n;

  logic [8:0]             ring_valid;
  logic [71:0]            ring_data;

  logic [8*NUM_REGS-1:0]  cfg;
  logic [7:0]             cmd;
  logic                   cmd_dropped;
  logic [8*NUM_REGS-1:0]  status;
  logic                   hint_enable;
  logic [15:0]            lock_timeout;
  logic [15:0]            bist_banks;
  logic [15:0]            bist_inject;
  logic [1:0]             bist_passes;
  logic [39:0]            bist_status;

  logic [7:0]             tile_req_valid;
  logic [15:0]            tile_req_op;
  logic [95:0]            tile_req_addr;
  logic [511:0]           tile_req_wdata;
  logic [7:0]             tile_req_dep;
  logic [7:0]             tile_grant;
  logic [15:0]            tile_busy;
  logic [7:0]             tile_rsp_valid;
  logic [511:0]           tile_rsp_data;
  logic [7:0]             tile_rsp_sc_fail;

  logic [127:0]           port_request;
  logic [127:0]           port_bank_grant;
  logic [15:0]            payload_op;
  logic [95:0]            payload_addr;
  logic [511:0]           payload_wdata;
  logic [63:0]            payload_row;
  logic [31:0]            payload_bank;
  logic [7:0]             port_write;

  logic [143:0]           bank_request;
  logic [127:0]           bank_grant;
  logic [143:0]           bank_grant_q;
  logic [15:0]            bank_active;
  logic [15:0]            bank_locked;

  logic [15:0]            bist_claim;
  logic [15:0]            bist_last;
  logic [15:0]            bist_expired;
  logic [127:0]           bist_row;
  logic [15:0]            bist_write;
  logic [31:0]            bist_data;

  logic [15:0]            sram_ce;
  logic [15:0]            sram_we;
  logic [127:0]           sram_addr;
  logic [1023:0]          sram_wdata;
  logic [1023:0]          sram_rdata;

  // reset synchronisers
  smx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .rst_n     (core_rst_n)
  );

  smx_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_raw (ring_rst_n),
    .rst_n     (ring_core_rst_n)
  );

  // spine ring node
  smx_ring_node #(
    .NUM_REGS    (NUM_REGS),
    .RESET_VALUE (RESET_VALUE),
    .READ_ONLY   (READ_ONLY),
    .COMMAND     (COMMAND)
  ) u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_core_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_valid[0]),
    .out_data    (ring_data[7:0]),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg         (cfg),
    .cmd         (cmd),
    .cmd_dropped (cmd_dropped),
    .status      (status)
  );

  assign hint_enable = cfg[0];
  assign lock_timeout = cfg[23:8];
  assign bist_banks = cfg[39:24];
  assign bist_inject = cfg[63:48];
  assign bist_passes = cfg[105:104];
  assign status = {8'd0, bist_status, 64'd0};

  assign ring_out_valid = ring_valid[8];
  assign ring_out_data = ring_data[71:64];

  // spine scan chains are stitched after synthesis
  assign scan_out[44:40] = '0;

  // port tiles, north row 0 to 3 and south row 4 to 7

  smx_tile u_tile0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .dsp_req_valid    (dsp_req_valid[0]),
    .dsp_req_ready    (dsp_req_ready[0]),
    .dsp_req_op       (dsp_req_op[1:0]),
    .dsp_req_addr     (dsp_req_addr[11:0]),
    .dsp_req_wdata    (dsp_req_wdata[63:0]),
    .dsp_rsp_valid    (dsp_rsp_valid[0]),
    .dsp_rsp_data     (dsp_rsp_data[63:0]),
    .dsp_stall        (dsp_stall[0]),
    .xbar_req_valid   (tile_req_valid[0]),
    .xbar_req_op      (tile_req_op[1:0]),
    .xbar_req_addr    (tile_req_addr[11:0]),
    .xbar_req_wdata   (tile_req_wdata[63:0]),
    .xbar_req_dep     (tile_req_dep[0]),
    .xbar_grant       (tile_grant[0]),
    .xbar_busy        (tile_busy),
    .xbar_rsp_valid   (tile_rsp_valid[0]),
    .xbar_rsp_data    (tile_rsp_data[63:0]),
    .xbar_rsp_sc_fail (tile_rsp_sc_fail[0]),
    .ring_in_valid    (ring_valid[0]),
    .ring_in_data     (ring_data[7:0]),
    .ring_out_valid   (ring_valid[1]),
    .ring_out_data    (ring_data[15:8]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4:0]),
    .scan_out         (scan_out[4:0])
  );

  smx_tile u_tile1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .dsp_req_valid    (dsp_req_valid[1]),
    .dsp_req_ready    (dsp_req_ready[1]),
    .dsp_req_op       (dsp_req_op[3:2]),
    .dsp_req_addr     (dsp_req_addr[23:12]),
    .dsp_req_wdata    (dsp_req_wdata[127:64]),
    .dsp_rsp_valid    (dsp_rsp_valid[1]),
    .dsp_rsp_data     (dsp_rsp_data[127:64]),
    .dsp_stall        (dsp_stall[1]),
    .xbar_req_valid   (tile_req_valid[1]),
    .xbar_req_op      (tile_req_op[3:2]),
    .xbar_req_addr    (tile_req_addr[23:12]),
    .xbar_req_wdata   (tile_req_wdata[127:64]),
    .xbar_req_dep     (tile_req_dep[1]),
    .xbar_grant       (tile_grant[1]),
    .xbar_busy        (tile_busy),
    .xbar_rsp_valid   (tile_rsp_valid[1]),
    .xbar_rsp_data    (tile_rsp_data[127:64]),
    .xbar_rsp_sc_fail (tile_rsp_sc_fail[1]),
    .ring_in_valid    (ring_valid[1]),
    .ring_in_data     (ring_data[15:8]),
    .ring_out_valid   (ring_valid[2]),
    .ring_out_data    (ring_data[23:16]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:5]),
    .scan_out         (scan_out[9:5])
  );

  smx_tile u_tile2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .dsp_req_valid    (dsp_req_valid[2]),
    .dsp_req_ready    (dsp_req_ready[2]),
    .dsp_req_op       (dsp_req_op[5:4]),
    .dsp_req_addr     (dsp_req_addr[35:24]),
    .dsp_req_wdata    (dsp_req_wdata[191:128]),
    .dsp_rsp_valid    (dsp_rsp_valid[2]),
    .dsp_rsp_data     (dsp_rsp_data[191:128]),
    .dsp_stall        (dsp_stall[2]),
    .xbar_req_valid   (tile_req_valid[2]),
    .xbar_req_op      (tile_req_op[5:4]),
    .xbar_req_addr    (tile_req_addr[35:24]),
    .xbar_req_wdata   (tile_req_wdata[191:128]),
    .xbar_req_dep     (tile_req_dep[2]),
    .xbar_grant       (tile_grant[2]),
    .xbar_busy        (tile_busy),
    .xbar_rsp_valid   (tile_rsp_valid[2]),
    .xbar_rsp_data    (tile_rsp_data[191:128]),
    .xbar_rsp_sc_fail (tile_rsp_sc_fail[2]),
    .ring_in_valid    (ring_valid[2]),
    .ring_in_data     (ring_data[23:16]),
    .ring_out_valid   (ring_valid[3]),
    .ring_out_data    (ring_data[31:24]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[14:10]),
    .scan_out         (scan_out[14:10])
  );

  smx_tile u_tile3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .dsp_req_valid    (dsp_req_valid[3]),
    .dsp_req_ready    (dsp_req_ready[3]),
    .dsp_req_op       (dsp_req_op[7:6]),
    .dsp_req_addr     (dsp_req_addr[47:36]),
    .dsp_req_wdata    (dsp_req_wdata[255:192]),
    .dsp_rsp_valid    (dsp_rsp_valid[3]),
    .dsp_rsp_data     (dsp_rsp_data[255:192]),
    .dsp_stall        (dsp_stall[3]),
    .xbar_req_valid   (tile_req_valid[3]),
    .xbar_req_op      (tile_req_op[7:6]),
    .xbar_req_addr    (tile_req_addr[47:36]),
    .xbar_req_wdata   (tile_req_wdata[255:192]),
    .xbar_req_dep     (tile_req_dep[3]),
    .xbar_grant       (tile_grant[3]),
    .xbar_busy        (tile_busy),
    .xbar_rsp_valid   (tile_rsp_valid[3]),
    .xbar_rsp_data    (tile_rsp_data[255:192]),
    .xbar_rsp_sc_fail (tile_rsp_sc_fail[3]),
    .ring_in_valid    (ring_valid[3]),
    .ring_in_data     (ring_data[31:24]),
    .ring_out_valid   (ring_valid[4]),
    .ring_out_data    (ring_data[39:32]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:15]),
    .scan_out         (scan_out[19:15])
  );

  smx_tile u_tile4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .dsp_req_valid    (dsp_req_valid[4]),
    .dsp_req_ready    (dsp_req_ready[4]),
    .dsp_req_op       (dsp_req_op[9:8]),
    .dsp_req_addr     (dsp_req_addr[59:48]),
    .dsp_req_wdata    (dsp_req_wdata[319:256]),
    .dsp_rsp_valid    (dsp_rsp_valid[4]),
    .dsp_rsp_data     (dsp_rsp_data[319:256]),
    .dsp_stall        (dsp_stall[4]),
    .xbar_req_valid   (tile_req_valid[4]),
    .xbar_req_op      (tile_req_op[9:8]),
    .xbar_req_addr    (tile_req_addr[59:48]),
    .xbar_req_wdata   (tile_req_wdata[319:256]),
    .xbar_req_dep     (tile_req_dep[4]),
    .xbar_grant       (tile_grant[4]),
    .xbar_busy        (tile_busy),
    .xbar_rsp_valid   (tile_rsp_valid[4]),
    .xbar_rsp_data    (tile_rsp_data[319:256]),
    .xbar_rsp_sc_fail (tile_rsp_sc_fail[4]),
    .ring_in_valid    (ring_valid[4]),
    .ring_in_data     (ring_data[39:32]),
    .ring_out_valid   (ring_valid[5]),
    .ring_out_data    (ring_data[47:40]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[24:20]),
    .scan_out         (scan_out[24:20])
  );

  smx_tile u_tile5 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .dsp_req_valid    (dsp_req_valid[5]),
    .dsp_req_ready    (dsp_req_ready[5]),
    .dsp_req_op       (dsp_req_op[11:10]),
    .dsp_req_addr     (dsp_req_addr[71:60]),
    .dsp_req_wdata    (dsp_req_wdata[383:320]),
    .dsp_rsp_valid    (dsp_rsp_valid[5]),
    .dsp_rsp_data     (dsp_rsp_data[383:320]),
    .dsp_stall        (dsp_stall[5]),
    .xbar_req_valid   (tile_req_valid[5]),
    .xbar_req_op      (tile_req_op[11:10]),
    .xbar_req_addr    (tile_req_addr[71:60]),
    .xbar_req_wdata   (tile_req_wdata[383:320]),
    .xbar_req_dep     (tile_req_dep[5]),
    .xbar_grant       (tile_grant[5]),
    .xbar_busy        (tile_busy),
    .xbar_rsp_valid   (tile_rsp_valid[5]),
    .xbar_rsp_data    (tile_rsp_data[383:320]),
    .xbar_rsp_sc_fail (tile_rsp_sc_fail[5]),
    .ring_in_valid    (ring_valid[5]),
    .ring_in_data     (ring_data[47:40]),
    .ring_out_valid   (ring_valid[6]),
    .ring_out_data    (ring_data[55:48]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[29:25]),
    .scan_out         (scan_out[29:25])
  );

  smx_tile u_tile6 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .dsp_req_valid    (dsp_req_valid[6]),
    .dsp_req_ready    (dsp_req_ready[6]),
    .dsp_req_op       (dsp_req_op[13:12]),
    .dsp_req_addr     (dsp_req_addr[83:72]),
    .dsp_req_wdata    (dsp_req_wdata[447:384]),
    .dsp_rsp_valid    (dsp_rsp_valid[6]),
    .dsp_rsp_data     (dsp_rsp_data[447:384]),
    .dsp_stall        (dsp_stall[6]),
    .xbar_req_valid   (tile_req_valid[6]),
    .xbar_req_op      (tile_req_op[13:12]),
    .xbar_req_addr    (tile_req_addr[83:72]),
    .xbar_req_wdata   (tile_req_wdata[447:384]),
    .xbar_req_dep     (tile_req_dep[6]),
    .xbar_grant       (tile_grant[6]),
    .xbar_busy        (tile_busy),
    .xbar_rsp_valid   (tile_rsp_valid[6]),
    .xbar_rsp_data    (tile_rsp_data[447:384]),
    .xbar_rsp_sc_fail (tile_rsp_sc_fail[6]),
    .ring_in_valid    (ring_valid[6]),
    .ring_in_data     (ring_data[55:48]),
    .ring_out_valid   (ring_valid[7]),
    .ring_out_data    (ring_data[63:56]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[34:30]),
    .scan_out         (scan_out[34:30])
  );

  smx_tile u_tile7 (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .dsp_req_valid    (dsp_req_valid[7]),
    .dsp_req_ready    (dsp_req_ready[7]),
    .dsp_req_op       (dsp_req_op[15:14]),
    .dsp_req_addr     (dsp_req_addr[95:84]),
    .dsp_req_wdata    (dsp_req_wdata[511:448]),
    .dsp_rsp_valid    (dsp_rsp_valid[7]),
    .dsp_rsp_data     (dsp_rsp_data[511:448]),
    .dsp_stall        (dsp_stall[7]),
    .xbar_req_valid   (tile_req_valid[7]),
    .xbar_req_op      (tile_req_op[15:14]),
    .xbar_req_addr    (tile_req_addr[95:84]),
    .xbar_req_wdata   (tile_req_wdata[511:448]),
    .xbar_req_dep     (tile_req_dep[7]),
    .xbar_grant       (tile_grant[7]),
    .xbar_busy        (tile_busy),
    .xbar_rsp_valid   (tile_rsp_valid[7]),
    .xbar_rsp_data    (tile_rsp_data[511:448]),
    .xbar_rsp_sc_fail (tile_rsp_sc_fail[7]),
    .ring_in_valid    (ring_valid[7]),
    .ring_in_data     (ring_data[63:56]),
    .ring_out_valid   (ring_valid[8]),
    .ring_out_data    (ring_data[71:64]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:35]),
    .scan_out         (scan_out[39:35])
  );

  // port stages
  for (genvar p = 0; p < 8; p++) begin : gen_port
    smx_port_stage u_stage (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .req_valid     (tile_req_valid[p]),
      .req_op        (tile_req_op[2*p +: 2]),
      .req_addr      (tile_req_addr[12*p +: 12]),
      .req_wdata     (tile_req_wdata[64*p +: 64]),
      .req_dep       (tile_req_dep[p]),
      .bank_request  (port_request[16*p +: 16]),
      .bank_grant    (port_bank_grant[16*p +: 16]),
      .grant         (tile_grant[p]),
      .payload_op    (payload_op[2*p +: 2]),
      .payload_addr  (payload_addr[12*p +: 12]),
      .payload_wdata (payload_wdata[64*p +: 64])
    );

    assign payload_row[8*p +: 8] = payload_addr[12*p+4 +: 8];
    assign payload_bank[4*p +: 4] = payload_addr[12*p +: 4];
  end

  // requests by bank, grants by port
  for (genvar b = 0; b < 16; b++) begin : gen_bank
    for (genvar p = 0; p < 8; p++) begin : gen_port
      assign bank_request[9*b+p] = port_request[16*p+b];
      assign port_bank_grant[16*p+b] = bank_grant[8*b+p];
    end

    assign bank_request[9*b+8] = bist_claim[b];
    assign bank_active[b] = bank_grant_q[9*b+8];
  end

  // bank arbiters

  smx_bank_arb u_arb0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[8:0]),
    .bist_last    (bist_last[0]),
    .bist_expired (bist_expired[0]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[7:0]),
    .grant_q      (bank_grant_q[8:0]),
    .locked       (bank_locked[0]),
    .busy         (tile_busy[0])
  );

  smx_bank_arb u_arb1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[17:9]),
    .bist_last    (bist_last[1]),
    .bist_expired (bist_expired[1]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[15:8]),
    .grant_q      (bank_grant_q[17:9]),
    .locked       (bank_locked[1]),
    .busy         (tile_busy[1])
  );

  smx_bank_arb u_arb2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[26:18]),
    .bist_last    (bist_last[2]),
    .bist_expired (bist_expired[2]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[23:16]),
    .grant_q      (bank_grant_q[26:18]),
    .locked       (bank_locked[2]),
    .busy         (tile_busy[2])
  );

  smx_bank_arb u_arb3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[35:27]),
    .bist_last    (bist_last[3]),
    .bist_expired (bist_expired[3]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[31:24]),
    .grant_q      (bank_grant_q[35:27]),
    .locked       (bank_locked[3]),
    .busy         (tile_busy[3])
  );

  smx_bank_arb u_arb4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[44:36]),
    .bist_last    (bist_last[4]),
    .bist_expired (bist_expired[4]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[39:32]),
    .grant_q      (bank_grant_q[44:36]),
    .locked       (bank_locked[4]),
    .busy         (tile_busy[4])
  );

  smx_bank_arb u_arb5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[53:45]),
    .bist_last    (bist_last[5]),
    .bist_expired (bist_expired[5]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[47:40]),
    .grant_q      (bank_grant_q[53:45]),
    .locked       (bank_locked[5]),
    .busy         (tile_busy[5])
  );

  smx_bank_arb u_arb6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[62:54]),
    .bist_last    (bist_last[6]),
    .bist_expired (bist_expired[6]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[55:48]),
    .grant_q      (bank_grant_q[62:54]),
    .locked       (bank_locked[6]),
    .busy         (tile_busy[6])
  );

  smx_bank_arb u_arb7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[71:63]),
    .bist_last    (bist_last[7]),
    .bist_expired (bist_expired[7]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[63:56]),
    .grant_q      (bank_grant_q[71:63]),
    .locked       (bank_locked[7]),
    .busy         (tile_busy[7])
  );

  smx_bank_arb u_arb8 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[80:72]),
    .bist_last    (bist_last[8]),
    .bist_expired (bist_expired[8]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[71:64]),
    .grant_q      (bank_grant_q[80:72]),
    .locked       (bank_locked[8]),
    .busy         (tile_busy[8])
  );

  smx_bank_arb u_arb9 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[89:81]),
    .bist_last    (bist_last[9]),
    .bist_expired (bist_expired[9]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[79:72]),
    .grant_q      (bank_grant_q[89:81]),
    .locked       (bank_locked[9]),
    .busy         (tile_busy[9])
  );

  smx_bank_arb u_arb10 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[98:90]),
    .bist_last    (bist_last[10]),
    .bist_expired (bist_expired[10]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[87:80]),
    .grant_q      (bank_grant_q[98:90]),
    .locked       (bank_locked[10]),
    .busy         (tile_busy[10])
  );

  smx_bank_arb u_arb11 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[107:99]),
    .bist_last    (bist_last[11]),
    .bist_expired (bist_expired[11]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[95:88]),
    .grant_q      (bank_grant_q[107:99]),
    .locked       (bank_locked[11]),
    .busy         (tile_busy[11])
  );

  smx_bank_arb u_arb12 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[116:108]),
    .bist_last    (bist_last[12]),
    .bist_expired (bist_expired[12]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[103:96]),
    .grant_q      (bank_grant_q[116:108]),
    .locked       (bank_locked[12]),
    .busy         (tile_busy[12])
  );

  smx_bank_arb u_arb13 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[125:117]),
    .bist_last    (bist_last[13]),
    .bist_expired (bist_expired[13]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[111:104]),
    .grant_q      (bank_grant_q[125:117]),
    .locked       (bank_locked[13]),
    .busy         (tile_busy[13])
  );

  smx_bank_arb u_arb14 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[134:126]),
    .bist_last    (bist_last[14]),
    .bist_expired (bist_expired[14]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[119:112]),
    .grant_q      (bank_grant_q[134:126]),
    .locked       (bank_locked[14]),
    .busy         (tile_busy[14])
  );

  smx_bank_arb u_arb15 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .request      (bank_request[143:135]),
    .bist_last    (bist_last[15]),
    .bist_expired (bist_expired[15]),
    .hint_enable  (hint_enable),
    .port_grant   (bank_grant[127:120]),
    .grant_q      (bank_grant_q[143:135]),
    .locked       (bank_locked[15]),
    .busy         (tile_busy[15])
  );

  // reservations
  smx_resv u_resv (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_grant  (tile_grant),
    .port_op     (payload_op),
    .port_addr   (payload_addr),
    .bist_access (bank_active),
    .sram_we     (sram_we),
    .sram_addr   (sram_addr),
    .port_write  (port_write),
    .sc_fail     (tile_rsp_sc_fail)
  );

  // request crossbar
  smx_req_xbar u_req_xbar (
    .grant      (bank_grant_q),
    .port_row   (payload_row),
    .port_wdata (payload_wdata),
    .port_write (port_write),
    .bist_row   (bist_row),
    .bist_write (bist_write),
    .bist_data  (bist_data),
    .sram_ce    (sram_ce),
    .sram_we    (sram_we),
    .sram_addr  (sram_addr),
    .sram_wdata (sram_wdata)
  );

  // banks

  smx_sram u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[0]),
    .we      (sram_we[0]),
    .addr    (sram_addr[7:0]),
    .wdata   (sram_wdata[63:0]),
    .rdata   (sram_rdata[63:0])
  );

  smx_sram u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[1]),
    .we      (sram_we[1]),
    .addr    (sram_addr[15:8]),
    .wdata   (sram_wdata[127:64]),
    .rdata   (sram_rdata[127:64])
  );

  smx_sram u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[2]),
    .we      (sram_we[2]),
    .addr    (sram_addr[23:16]),
    .wdata   (sram_wdata[191:128]),
    .rdata   (sram_rdata[191:128])
  );

  smx_sram u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[3]),
    .we      (sram_we[3]),
    .addr    (sram_addr[31:24]),
    .wdata   (sram_wdata[255:192]),
    .rdata   (sram_rdata[255:192])
  );

  smx_sram u_bank4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[4]),
    .we      (sram_we[4]),
    .addr    (sram_addr[39:32]),
    .wdata   (sram_wdata[319:256]),
    .rdata   (sram_rdata[319:256])
  );

  smx_sram u_bank5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[5]),
    .we      (sram_we[5]),
    .addr    (sram_addr[47:40]),
    .wdata   (sram_wdata[383:320]),
    .rdata   (sram_rdata[383:320])
  );

  smx_sram u_bank6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[6]),
    .we      (sram_we[6]),
    .addr    (sram_addr[55:48]),
    .wdata   (sram_wdata[447:384]),
    .rdata   (sram_rdata[447:384])
  );

  smx_sram u_bank7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[7]),
    .we      (sram_we[7]),
    .addr    (sram_addr[63:56]),
    .wdata   (sram_wdata[511:448]),
    .rdata   (sram_rdata[511:448])
  );

  smx_sram u_bank8 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[8]),
    .we      (sram_we[8]),
    .addr    (sram_addr[71:64]),
    .wdata   (sram_wdata[575:512]),
    .rdata   (sram_rdata[575:512])
  );

  smx_sram u_bank9 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[9]),
    .we      (sram_we[9]),
    .addr    (sram_addr[79:72]),
    .wdata   (sram_wdata[639:576]),
    .rdata   (sram_rdata[639:576])
  );

  smx_sram u_bank10 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[10]),
    .we      (sram_we[10]),
    .addr    (sram_addr[87:80]),
    .wdata   (sram_wdata[703:640]),
    .rdata   (sram_rdata[703:640])
  );

  smx_sram u_bank11 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[11]),
    .we      (sram_we[11]),
    .addr    (sram_addr[95:88]),
    .wdata   (sram_wdata[767:704]),
    .rdata   (sram_rdata[767:704])
  );

  smx_sram u_bank12 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[12]),
    .we      (sram_we[12]),
    .addr    (sram_addr[103:96]),
    .wdata   (sram_wdata[831:768]),
    .rdata   (sram_rdata[831:768])
  );

  smx_sram u_bank13 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[13]),
    .we      (sram_we[13]),
    .addr    (sram_addr[111:104]),
    .wdata   (sram_wdata[895:832]),
    .rdata   (sram_rdata[895:832])
  );

  smx_sram u_bank14 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[14]),
    .we      (sram_we[14]),
    .addr    (sram_addr[119:112]),
    .wdata   (sram_wdata[959:896]),
    .rdata   (sram_rdata[959:896])
  );

  smx_sram u_bank15 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce[15]),
    .we      (sram_we[15]),
    .addr    (sram_addr[127:120]),
    .wdata   (sram_wdata[1023:960]),
    .rdata   (sram_rdata[1023:960])
  );

  // return crossbar
  smx_rsp_xbar u_rsp_xbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_grant (tile_grant),
    .port_op    (payload_op),
    .port_bank  (payload_bank),
    .bank_rdata (sram_rdata),
    .rsp_valid  (tile_rsp_valid),
    .rsp_data   (tile_rsp_data)
  );

  // memory BIST
  smx_bist u_bist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (cmd[0]),
    .start_dropped (cmd_dropped),
    .bank_select   (bist_banks),
    .inject        (bist_inject),
    .passes        (bist_passes),
    .lock_timeout  (lock_timeout),
    .bank_active   (bank_active),
    .bank_locked   (bank_locked),
    .bank_rdata    (sram_rdata),
    .claim         (bist_claim),
    .last_next     (bist_last),
    .expired_next  (bist_expired),
    .row           (bist_row),
    .write         (bist_write),
    .data          (bist_data),
    .status        (bist_status)
  );

endmodule
