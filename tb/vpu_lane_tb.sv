`timescale 1ns/1ps

module vpu_lane_tb;
  import vpu_lane_pkg::*;

  localparam int ROUNDS = 24;
  localparam int WATCHDOG_CYCLES = 4000;

  // CLOCK
  logic clk = 1'b0;
  real period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // LANE PORTS
  logic             rst_in = 1'b1;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [1:0]       scan_in = '0;
  logic [1:0]       scan_out;
  logic [1:0]       lane_id = '0;

  logic [3:0]       rd_en = '0;
  logic [3:0][4:0]  rd_row = '0;
  logic [3:0][1:0]  rd_pipe = '0;
  logic [3:0][2:0]  rd_slot = '0;
  logic [3:0][1:0]  rd_opnd = '0;
  logic [3:0]       wr_en = '0;
  logic [3:0][3:0]  wr_src = '0;
  logic [3:0][4:0]  wr_row = '0;

  logic [3:0]       ex_valid = '0;
  logic [3:0][4:0]  ex_op = '0;
  logic [3:0][2:0]  ex_slot = '0;
  logic [3:0][3:0]  ex_fw1 = '0;
  logic [3:0][3:0]  ex_fw2 = '0;
  logic [3:0][3:0]  ex_fwo = '0;
  logic [3:0]       ex_vx = '0;
  logic [3:0][15:0] ex_scalar = '0;
  logic [3:0]       ex_me = '0;
  logic [3:0][2:0]  ex_mid = '0;
  logic [3:0][2:0]  ex_md = '0;
  logic [3:0][2:0]  ex_beat = '0;
  logic [3:0][2:0]  ex_vlast = '0;
  logic [3:0]       ex_merge = '0;
  logic [3:0]       hold_ld = '0;

  logic [1:0]       ldw_valid = '0;
  logic [1:0][2:0]  ldw_slot = '0;
  logic [1:0]       ldw_merge = '0;
  logic [1:0]       ldw_me = '0;
  logic [1:0][2:0]  ldw_mid = '0;
  logic [1:0][2:0]  ldw_beat = '0;
  logic [1:0][2:0]  ldw_vlast = '0;
  logic             pmw_valid = 1'b0;
  logic [2:0]       pmw_slot = '0;
  logic             pmw_merge = 1'b0;
  logic             pmw_me = 1'b0;
  logic [2:0]       pmw_mid = '0;
  logic [2:0]       pmw_beat = '0;
  logic [2:0]       pmw_vlast = '0;

  logic             bank_req_valid = 1'b0;
  logic             bank_req_we = 1'b0;
  logic [8:0]       bank_req_row = '0;
  logic [7:0]       bank_req_be = '0;
  logic [127:0]     bank_req_wdata = '0;
  logic [127:0]     bank_rdata;
  logic [31:0]      ld_data0 = '0;
  logic [31:0]      ld_data1 = '0;
  logic [31:0]      st_data0;
  logic [1:0]       st_en0;
  logic [31:0]      st_data1;
  logic [1:0]       st_en1;
  logic [63:0]      xs_data;
  logic [1:0]       xs_en;
  logic [1:0]       xs_mask;
  logic [31:0]      pm_data = '0;

  vpu_lane dut (.*);

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      errors++;
      $display("BENCH FAIL %s (time %0t)", text, $realtime);
    end
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog: no verdict within %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  int unsigned random_state = 32'h2545_f491;

  function automatic logic [15:0] random16();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[23:8];
  endfunction

  // REFERENCE
  logic [7:0][15:0] mask_model = '0;     // the lane's bits of m0..m7, bit 2*beat+e

  function automatic logic [15:0] mul_q15(input logic [15:0] a, input logic [15:0] b);
    longint value = ((longint'($signed(a)) * longint'($signed(b))) + 64'sd16384) >>> 15;
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] mul_low(input logic [15:0] a, input logic [15:0] b);
    longint value = longint'($signed(a)) * longint'($signed(b));
    return value[15:0];
  endfunction

  // Element 2*lane_id+e of the beat is active up to vlast, and enabled when its mask bit allows it.
  function automatic logic [1:0] enabled(input logic [2:0] vlast, input logic me, input logic [2:0] mid,
                                         input logic [2:0] beat);
    for (int e = 0; e < 2; e++)
      enabled[e] = (2 * lane_id + e <= vlast) && (!me || mask_model[mid][2 * beat + e]);
  endfunction

  // COMMANDS
  // Inputs change only at the falling edge, half a cycle clear of the edge that samples them.
  task automatic next_cycle();
    @(posedge clk);
    @(negedge clk);
    ex_valid = '0;
    rst_in = 1'b0;
  endtask

  task automatic send(input int pipe, input logic [4:0] op, input logic [3:0] fw1, input logic [3:0] fw2,
                      input logic [15:0] scalar);
    ex_valid[pipe] = 1'b1;
    ex_op[pipe] = op;
    ex_fw1[pipe] = fw1;
    ex_fw2[pipe] = fw2;
    ex_fwo[pipe] = SRC_SLOT;
    ex_vx[pipe] = (fw2 == SRC_SLOT);     // no queue slot is ever filled, so operand 2 is the scalar
    ex_scalar[pipe] = scalar;
    ex_me[pipe] = 1'b0;
    ex_mid[pipe] = '0;
    ex_md[pipe] = '0;
    ex_beat[pipe] = '0;
    ex_vlast[pipe] = 3'd7;
    ex_merge[pipe] = 1'b0;
  endtask

  // MULTIPLY IN MUL0
  // The product is in X0 two cycles after the multiply beat, and a cross-lane beat in MUL1 forwards
  // it to xs_data. A reset in the multiply's first stage must cancel it, so X0 never shows it.
  task automatic multiply(input logic [15:0] a, input logic [15:0] b, input bit low, input bit reset);
    logic [15:0] product = low ? mul_low(a, b) : mul_q15(a, b);

    send(0, OP_MV, SRC_SLOT, SRC_SLOT, a);
    next_cycle();
    send(0, low ? OP_MULLO : OP_MUL, SRC_X0, SRC_SLOT, b);
    rst_in = reset;
    next_cycle();
    next_cycle();
    if (reset) mask_model = '0;

    send(1, OP_XL, SRC_X0, SRC_X0, 16'd0);
    next_cycle();
    next_cycle();
    if (reset)
      check(xs_data[31:0] != {product, product},
            $sformatf("multiply %04x x %04x cut by reset still reached X0 (%08x)", a, b, xs_data[31:0]));
    else
      check(xs_data[31:0] == {product, product},
            $sformatf("%s %04x x %04x: X0 %08x, expected %04x", low ? "VMULLO" : "VMUL", a, b, xs_data[31:0], product));
  endtask

  // CROSS-LANE SOURCE
  // LS0 and LS1 load X2 and X3, and a compare in MUL0 updates a mask after the cross-lane beat has
  // read it. The next cycle repeats the beat's fields with ex_valid low, and xs_* must hold.
  task automatic cross_beat(input logic [15:0] a, input logic [15:0] b);
    logic [2:0]  vlast = 3'(random16());
    logic        me = random16() < 16'h8000;
    logic [2:0]  mid = 3'(random16());
    logic [2:0]  beat = 3'(random16());
    logic [15:0] limit = random16();
    logic [1:0]  enable;
    logic [1:0]  beat_mask;

    send(2, OP_MV, SRC_SLOT, SRC_SLOT, a);
    send(3, OP_MV, SRC_SLOT, SRC_SLOT, b);
    next_cycle();

    send(1, OP_XL, SRC_X2, SRC_X3, 16'd0);
    {ex_vlast[1], ex_me[1], ex_mid[1], ex_beat[1]} = {vlast, me, mid, beat};
    send(0, OP_CMPLT, SRC_X2, SRC_SLOT, limit);
    {ex_vlast[0], ex_md[0], ex_beat[0]} = {3'(random16()), 3'(random16()), 3'(random16())};
    enable = enabled(vlast, me, mid, beat);
    beat_mask = mask_model[mid][2 * beat +: 2];
    for (int e = 0; e < 2; e++)
      if (2 * lane_id + e <= ex_vlast[0]) mask_model[ex_md[0]][2 * ex_beat[0] + e] = $signed(a) < $signed(limit);
    send(2, OP_MV, SRC_SLOT, SRC_SLOT, ~a);
    send(3, OP_MV, SRC_SLOT, SRC_SLOT, ~b);
    next_cycle();

    ex_op[1] = OP_XL;
    for (int cycle = 0; cycle < 2; cycle++) begin
      next_cycle();
      check(xs_data == {b, b, a, a}, $sformatf("xs_data %016x, expected %016x", xs_data, {b, b, a, a}));
      check(xs_en == enable, $sformatf("xs_en %b, expected %b (vlast %0d me %0d mid %0d beat %0d)", xs_en, enable, vlast, me,
                                       mid, beat));
      check(xs_mask == beat_mask, $sformatf("xs_mask %b, expected %b (mid %0d beat %0d)", xs_mask, beat_mask, mid, beat));
    end
  endtask

  // RUN
  initial begin
    int seed = 1;

    if ($value$plusargs("lane_id=%d", lane_id)) ;
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed * 32'h9e37_79b9;

    // The lane registers rst_in once more, so commands count from the second cycle after it falls.
    repeat (4) @(negedge clk);
    repeat (2) next_cycle();

    for (int round = 0; round < ROUNDS; round++) begin
      multiply(random16(), random16(), random16() < 16'h4000, 1'b0);
      cross_beat(random16(), random16());
    end

    // This check can only name the value X0 must not hold, so the factors are fixed to give a
    // product (3000) unlike the other values that X0 holds around the reset.
    multiply(16'h4000, 16'h6000, 1'b0, 1'b1);
    multiply(16'h8000, 16'h8000, 1'b0, 1'b0);
    cross_beat(random16(), random16());

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
