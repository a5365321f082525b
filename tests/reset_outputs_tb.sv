// Last flags and valids at the stream outputs across core resets
`timescale 1ns / 1ps

module reset_outputs_tb;

  `include "rundu_vst_ports.svh"

  // Rising edges of clk that sample rst_n low or high, as the interface specification counts them
  localparam int PORTS_CLOSE_EDGE = 2;
  localparam int LAST_LOW_EDGE = 4;
  localparam int RESET_END_EDGE = 3;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_TARGET_CONFIG = 12'h400;
  localparam logic [7:0] RESPONSE_BAD_TARGET = 8'd3;

  rundu_vst dut (.*);

  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("ERROR at %0t: %s", $realtime, text);
    end
  endfunction

  // Raw reset length in cycles of its clock, 16 at least
  int reset_cycles = 20;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
  end

  // Clocks
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always #2.5 reg_clk = ~reg_clk;

  // Watchdog, far behind the 1 us that the longer run takes
  initial begin
    #40_000;
    $display("ERROR: the run did not end within 40 us");
    $display("BENCH FAIL");
    $fatal(1, "watchdog expired");
  end

  // Core reset as the pins see it
  int low_edges = 0;
  int high_edges = 0;
  bit judged = 1'b0;
  bit ports_closed = 1'b0;
  bit completion_last_quiet = 1'b0;
  bit command_last_quiet = 1'b0;
  int requests_since_reset = 0;

  always @(posedge clk) begin
    if (vq_req_valid === 1'b1 && vq_req_ready === 1'b1 && vq_req_last === 1'b1) begin
      requests_since_reset++;
    end
    if (rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    if (low_edges == PORTS_CLOSE_EDGE) begin
      judged = 1'b1;
      ports_closed = 1'b1;
      requests_since_reset = 0;
    end
    if (low_edges == LAST_LOW_EDGE) begin
      completion_last_quiet = 1'b1;
      command_last_quiet = 1'b1;
    end
    if (high_edges == RESET_END_EDGE) begin
      ports_closed = 1'b0;
    end
  end

  // Outputs, judged between rising edges
  always @(negedge clk) begin
    if (judged) begin
      if ($isunknown({vq_req_ready, vq_cpl_valid, pl_cmd_valid, pl_rsp_ready, pl_seg_req_ready, pl_seg_rsp_valid})) begin
        fail("a ready or valid output is unknown");
      end
      if (ports_closed && {vq_req_ready, vq_cpl_valid, pl_cmd_valid, pl_rsp_ready, pl_seg_req_ready,
                           pl_seg_rsp_valid} !== 6'd0) begin
        fail($sformatf("ready or valid high in the core reset (vq_req_ready %b, vq_cpl_valid %b, pl_cmd_valid %b, \
pl_rsp_ready %b, pl_seg_req_ready %b, pl_seg_rsp_valid %b)", vq_req_ready, vq_cpl_valid, pl_cmd_valid, pl_rsp_ready,
                           pl_seg_req_ready, pl_seg_rsp_valid));
      end

      // Last stays low until the stream's first beat after the reset
      if (completion_last_quiet) begin
        if (vq_cpl_valid === 1'b1) begin
          completion_last_quiet = 1'b0;
        end else if (vq_cpl_last !== 1'b0) begin
          fail($sformatf("vq_cpl_last is %b before the first completion beat after the reset", vq_cpl_last));
        end
      end
      if (command_last_quiet) begin
        if (pl_cmd_valid === 1'b1) begin
          command_last_quiet = 1'b0;
        end else if (pl_cmd_last !== 1'b0) begin
          fail($sformatf("pl_cmd_last is %b before the first command beat after the reset", pl_cmd_last));
        end
      end

      // Nothing offered without a cause
      if (vq_cpl_valid === 1'b1 && requests_since_reset == 0) begin
        fail("vq_cpl_valid high with no request taken since the core reset");
      end
      if (pl_cmd_valid === 1'b1 && requests_since_reset == 0) begin
        fail("pl_cmd_valid high with no request taken since the core reset");
      end
      if (pl_seg_rsp_valid !== 1'b0) begin
        fail("pl_seg_rsp_valid high, but no lookup is ever sent");
      end
    end
  end

  // Register access
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write_data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 80) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= 40) begin
      fail($sformatf("register access to %03h got no complete handshake", address));
    end
  endtask

  // Target 0 as a SAS target of depth 1
  task automatic apply_one_target();
    logic [31:0] data;
    int polls = 0;
    register_access(1'b1, ADDRESS_TARGET_CONFIG, 32'd1, data);
    register_access(1'b1, ADDRESS_CONTROL, 32'd1, data);
    do begin
      register_access(1'b0, ADDRESS_STATUS, 32'd0, data);
      polls++;
    end while (data[0] === 1'b1 && polls < 40);
    if (data !== 32'd0) begin
      fail($sformatf("STATUS reads %08h after the apply", data));
    end
  endtask

  // Requests
  task automatic offer_beat(input logic [255:0] data, input bit last);
    vq_req_valid = 1'b1;
    vq_req_data = data;
    vq_req_last = last;
    while (vq_req_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    vq_req_valid = 1'b0;
    vq_req_last = 1'b0;
    vq_req_data = '0;
  endtask

  // READ(10) of one block, no segments, two beats
  task automatic send_request(input int target, input logic [63:0] id);
    logic [255:0] header = '0;
    logic [255:0] descriptor = '0;
    header[7:0] = 8'd1;
    header[15:8] = 8'(target);
    header[127:64] = id;
    header[159:152] = 8'h28;
    header[223:216] = 8'd1;
    descriptor[167:160] = 8'h01;
    descriptor[223:192] = 32'd512;
    offer_beat(header, 1'b0);
    offer_beat(descriptor, 1'b1);
  endtask

  task automatic wait_completion(input logic [63:0] id, input string where);
    int waited = 0;
    while (vq_cpl_valid !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("%s: no completion offered", where));
    end else if (vq_cpl_last !== 1'b1 || vq_cpl_data[95:88] !== RESPONSE_BAD_TARGET ||
                 vq_cpl_data[223:160] !== id) begin
      fail($sformatf("%s: completion beat with last %b, response %0d and id %016h, expected a bad-target answer \
to %016h", where, vq_cpl_last, vq_cpl_data[95:88], vq_cpl_data[223:160], id));
    end
  endtask

  // Takes the frame's beats up to its last, which stays offered
  task automatic hold_last_command_beat(input string where);
    int waited = 0;
    pl_cmd_ready = 1'b0;
    while (!(pl_cmd_valid === 1'b1 && pl_cmd_last === 1'b1) && waited < 400) begin
      pl_cmd_ready = pl_cmd_valid;
      @(negedge clk);
      pl_cmd_ready = 1'b0;
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("%s: no frame offered its last beat", where));
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets at start-up, then idle
    repeat (reset_cycles) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (50) @(negedge clk);

    // A frame and an immediate answer, each held with its last beat offered
    apply_one_target();
    @(negedge clk);
    send_request(0, 64'h0000_0001_0000_0001);
    send_request(1, 64'h0000_0001_0000_0002);
    hold_last_command_beat("traffic");
    wait_completion(64'h0000_0001_0000_0002, "traffic");

    // Register-domain reset alone leaves the held beats offered
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (reset_cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    @(negedge clk);
    if ({vq_cpl_valid, vq_cpl_last, pl_cmd_valid, pl_cmd_last} !== 4'b1111) begin
      fail($sformatf("held beats after a register-domain reset: vq_cpl valid %b last %b, pl_cmd valid %b last %b",
                     vq_cpl_valid, vq_cpl_last, pl_cmd_valid, pl_cmd_last));
    end

    // Core reset over the held beats, with a request offered as it ends
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    vq_cpl_ready = 1'b1;
    pl_cmd_ready = 1'b1;
    send_request(0, 64'h0000_0002_0000_0001);
    wait_completion(64'h0000_0002_0000_0001, "after the core reset");

    // Every target is disabled now, so no frame follows
    repeat (50) @(negedge clk);
    if (!command_last_quiet) begin
      fail("a frame was offered after the core reset, with every target disabled");
    end

    $display("Reset outputs: %0d failed checks", failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
