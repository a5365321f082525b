// Register handshake across each reset, and the apply's depth sum
`timescale 1ns / 1ps

module register_faults_tb;

  `include "rundu_vst_ports.svh"

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_NUM_TARGETS = 12'h008;
  localparam logic [11:0] ADDRESS_TARGET_CONFIG = 12'h400;
  localparam logic [11:0] ADDRESS_TARGET_STATE = 12'h800;

  localparam int MAX_TARGETS = 48;
  localparam int ACKNOWLEDGE_CYCLES = 8;
  localparam int RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 18;

  rundu_vst dut (.*);

  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("ERROR at %0t: %s", $realtime, text);
    end
  endfunction

  // Run selection and the block's target count
  string test_name = "all";
  int num_targets = 24;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("num_targets=%d", num_targets));
  end

  // Clocks, with the rising edges of clk and reg_clk together unless clock_phase_ns delays clk
  real period_ns = 1.0;
  real clock_phase_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("clock_phase_ns=%f", clock_phase_ns));
    #(clock_phase_ns);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always #2.5 reg_clk = ~reg_clk;

  // Watchdog, far behind the 66 us that the longest run takes
  initial begin
    #200_000;
    $display("ERROR: the run did not end within 200 us");
    $display("BENCH FAIL");
    $fatal(1, "watchdog expired");
  end

  // Core reset as the pins see it, over once the third edge has sampled rst_n high
  int core_low_edges = 0;
  int core_high_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
  end

  // Register-domain reset, in force from the second edge that samples reg_rst_n low to the second that samples it high
  int register_low_edges = 0;
  int register_high_edges = 0;
  bit register_reset_in_force = 1'b0;

  // Handshake as the master sees it, judged just after each rising edge of reg_clk
  bit checks_on = 1'b0;
  logic previous_request = 1'b0;
  logic previous_acknowledge = 1'b0;
  logic [31:0] previous_read_data = '0;
  int acknowledges = 0;
  int rise_wait = 0;
  int fall_wait = 0;
  int rises_after_release = 0;
  int second_rises = 0;
  int early_falls = 0;
  int read_data_moves = 0;
  int reset_acknowledges = 0;

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      register_low_edges++;
      register_high_edges = 0;
    end else begin
      register_high_edges++;
      register_low_edges = 0;
    end
    if (register_low_edges == 2) begin
      register_reset_in_force = 1'b1;
    end
    if (register_high_edges == 2) begin
      register_reset_in_force = 1'b0;
    end

    #0.1;
    if (checks_on) begin
      judge_edge();
    end
    previous_request = reg_req;
    previous_acknowledge = reg_ack;
    previous_read_data = reg_rdata;
  end

  function automatic void judge_edge();
    bit core_quiet = rst_n === 1'b1 && core_high_edges >= 3;
    bit acknowledge_rose = reg_ack === 1'b1 && previous_acknowledge !== 1'b1;

    if ($isunknown(reg_ack)) begin
      fail("reg_ack is unknown");
    end

    if (register_reset_in_force) begin
      if (reg_ack !== 1'b0) begin
        reset_acknowledges++;
        if (register_low_edges > 0) begin
          fail($sformatf("reg_ack is %b as launched at edge %0d that samples reg_rst_n low, in the reset", reg_ack,
                         register_low_edges));
        end else begin
          fail($sformatf("reg_ack is %b as launched at the first edge that samples reg_rst_n high, in the reset",
                         reg_ack));
        end
      end
      return;
    end
    if (reg_rst_n !== 1'b1 || register_high_edges < 2) begin
      return;
    end

    // One acknowledge for each request, while it is high
    if (reg_req === 1'b1 && previous_request !== 1'b1) begin
      acknowledges = 0;
      rise_wait = 0;
    end else if (reg_req === 1'b1 && reg_ack !== 1'b1 && acknowledges == 0) begin
      rise_wait = core_quiet ? rise_wait + 1 : 0;
      if (rise_wait == ACKNOWLEDGE_CYCLES + 1) begin
        fail($sformatf("reg_ack did not rise within %0d reg_clk cycles of the request to %03h", ACKNOWLEDGE_CYCLES,
                       reg_addr));
      end
    end
    if (acknowledge_rose) begin
      if (reg_req !== 1'b1) begin
        rises_after_release++;
        fail("reg_ack rose with reg_req low, after the master had ended its request");
      end else if (acknowledges > 0) begin
        second_rises++;
        fail($sformatf("reg_ack rose a second time for one request to %03h", reg_addr));
      end
      acknowledges++;
      fall_wait = 0;
    end
    if (reg_ack !== 1'b1 && previous_acknowledge === 1'b1 && reg_req === 1'b1) begin
      early_falls++;
      fail($sformatf("reg_ack fell while the request to %03h was still high", reg_addr));
    end
    if (reg_req !== 1'b1 && reg_ack === 1'b1) begin
      fall_wait = core_quiet ? fall_wait + 1 : 0;
      if (fall_wait == ACKNOWLEDGE_CYCLES + 1) begin
        fail($sformatf("reg_ack did not fall within %0d reg_clk cycles of reg_req falling", ACKNOWLEDGE_CYCLES));
      end
    end

    // Read data moves only with a read's acknowledge
    if (reg_rdata !== previous_read_data && !(acknowledge_rose && reg_req === 1'b1 && reg_write === 1'b0)) begin
      read_data_moves++;
      fail($sformatf("reg_rdata changed from %08h to %08h on an edge at which no read's acknowledge rose",
                     previous_read_data, reg_rdata));
    end
  endfunction

  // Register master. It samples reg_ack and reg_rdata between rising edges of reg_clk and drives either at once
  // (lag 0) or just after the next rising edge (lag 1), as a master clocked by reg_clk does. It holds the request for
  // hold cycles after it sees reg_ack high, and starts the next access at the first sample that finds reg_ack low.
  int master_lag = 0;
  logic sampled_acknowledge = 1'bx;
  logic [31:0] sampled_read_data;

  task automatic master_step();
    @(negedge reg_clk);
    sampled_acknowledge = reg_ack;
    sampled_read_data = reg_rdata;
    if (master_lag > 0) begin
      @(posedge reg_clk);
      #0.2;
    end
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                 input int hold, output logic [31:0] read_data);
    int waited = 0;
    while (sampled_acknowledge !== 1'b0 && waited < 40) begin
      master_step();
      waited++;
    end
    if (sampled_acknowledge !== 1'b0) begin
      fail($sformatf("reg_ack stayed %b, so the access to %03h could not start", sampled_acknowledge, address));
    end

    reg_write = write;
    reg_addr = address;
    reg_wdata = write_data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      master_step();
      waited++;
    end while (sampled_acknowledge !== 1'b1 && waited < 60);
    read_data = sampled_read_data;
    if (sampled_acknowledge !== 1'b1) begin
      fail($sformatf("register access to %03h got no acknowledge", address));
    end

    repeat (hold) master_step();
    reg_req = 1'b0;
    master_step();
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] write_data);
    logic [31:0] data;
    register_access(1'b1, address, write_data, 0, data);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, 0, data);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string where);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", where, address, data, expected));
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Test 1: a core reset during a register write, then a read of NUM_TARGETS
  task automatic test_core_reset();
    logic [31:0] data;
    int wrong_reads = 0;

    for (int lag = 0; lag <= 1; lag++) begin
      master_lag = lag;
      for (int start = 2; start <= 17; start++) begin
        for (int hold = 0; hold <= 7; hold++) begin
          // Leave reg_rdata at a value that no access of the sweep returns, so an unloaded read shows
          register_write(ADDRESS_TARGET_CONFIG, 32'h0001_0011);
          expect_read(ADDRESS_TARGET_CONFIG, 32'h0001_0011, "TARGET_CONFIG[0] before the sweep's write");
          while (sampled_acknowledge !== 1'b0) master_step();

          // The write's request and the reset's count start together
          fork
            begin
              register_access(1'b1, ADDRESS_TARGET_CONFIG + 12'(4 * (1 + start % (num_targets - 1))), 32'd16, hold,
                              data);
              register_access(1'b0, ADDRESS_NUM_TARGETS, 32'd0, hold, data);
              if (data !== 32'(num_targets)) begin
                wrong_reads++;
                fail($sformatf("lag %0d, reset %0d clk cycles after the write, hold %0d: NUM_TARGETS reads %08h",
                               lag, start, hold, data));
              end
            end
            begin
              repeat (start) @(negedge clk);
              rst_n = 1'b0;
              repeat (RESET_CYCLES) @(negedge clk);
              rst_n = 1'b1;
            end
          join

          // Room for a late acknowledge to show
          repeat (12) master_step();
        end
      end
    end
    master_lag = 0;
    $display("Core reset sweep: %0d of 256 second accesses read a wrong NUM_TARGETS", wrong_reads);

    // Access in the first register cycle after a core reset alone, the reset ending at five phases of reg_clk
    for (int cycles = RESET_CYCLES; cycles < RESET_CYCLES + 5; cycles++) begin
      core_reset(cycles);
      while (core_high_edges < 3) @(negedge clk);
      master_step();
      if (cycles == RESET_CYCLES) begin
        register_write(ADDRESS_TARGET_CONFIG + 12'h004, 32'h0001_0020);
        expect_read(ADDRESS_TARGET_CONFIG + 12'h004, 32'h0001_0020, "write in the first cycle after a core reset");
      end else begin
        expect_read(ADDRESS_NUM_TARGETS, 32'(num_targets), "read in the first cycle after a core reset");
      end
      repeat (4) @(negedge reg_clk);
    end
  endtask

  // Test 2: the apply's depth sum
  int config_depth [MAX_TARGETS];
  bit config_sata [MAX_TARGETS];
  int applied_depth [MAX_TARGETS];
  string wrongly_accepted = "";

  function automatic void set_depths(input int first, input int count, input int depth, input bit sata);
    for (int target = first; target < first + count && target < num_targets; target++) begin
      config_depth[target] = depth;
      config_sata[target] = sata;
    end
  endfunction

  function automatic void clear_depths();
    for (int target = 0; target < MAX_TARGETS; target++) begin
      config_depth[target] = 0;
      config_sata[target] = 1'b0;
    end
  endfunction

  function automatic int depth_sum();
    int sum = 0;
    for (int target = 0; target < num_targets; target++) begin
      sum += config_depth[target];
    end
    return sum;
  endfunction

  task automatic try_configuration(input bit accepted, input logic [2:0] reason);
    logic [31:0] status;
    logic [31:0] expected;
    int polls = 0;
    string where = $sformatf("apply of depths summing to %0d", depth_sum());

    for (int target = 0; target < num_targets; target++) begin
      register_write(ADDRESS_TARGET_CONFIG + 12'(4 * target),
                     {15'd0, config_sata[target], 7'd0, 9'(config_depth[target])});
    end
    register_write(ADDRESS_STATUS, 32'h0000_0002);
    register_write(ADDRESS_CONTROL, 32'h0000_0001);
    do begin
      register_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 60);

    // An accepted apply leaves REFUSE_REASON as the latest refusal set it
    expected = accepted ? {27'd0, status[4:2], 2'b00} : {27'd0, reason, 2'b10};
    if (status !== expected) begin
      fail($sformatf("%s: STATUS reads %08h (APPLY_REFUSED %b, REFUSE_REASON %03b), expected %s", where, status,
                     status[1], status[4:2], accepted ? "an accepted apply" : $sformatf("%08h", expected)));
    end
    if (accepted) begin
      for (int target = 0; target < MAX_TARGETS; target++) begin
        applied_depth[target] = config_depth[target];
      end
    end

    // Applied depths and free counts, the old ones after a refusal
    for (int target = 0; target < num_targets; target++) begin
      expect_read(ADDRESS_TARGET_STATE + 12'(4 * target), {7'd0, 9'(applied_depth[target]), 7'd0,
                  9'(applied_depth[target])}, $sformatf("%s, TARGET_STATE[%0d]", where, target));
    end

    // A wrongly accepted apply is the block's configuration from here on, so later cases are judged on their own
    if (!accepted && status[1] === 1'b0) begin
      wrongly_accepted = {wrongly_accepted, $sformatf(" %0d", depth_sum())};
      for (int target = 0; target < MAX_TARGETS; target++) begin
        applied_depth[target] = config_depth[target];
      end
    end
  endtask

  task automatic test_apply();
    for (int target = 0; target < MAX_TARGETS; target++) begin
      applied_depth[target] = 0;
    end

    // Exactly 512, with a SATA target
    clear_depths();
    set_depths(0, 1, 256, 1'b0);
    set_depths(1, 1, 200, 1'b0);
    set_depths(2, 1, 32, 1'b1);
    set_depths(3, 1, 24, 1'b0);
    try_configuration(1'b1, 3'b000);

    // Sums above 512, each refused for its sum alone
    clear_depths();
    set_depths(0, 4, 256, 1'b0);
    try_configuration(1'b0, 3'b010);
    set_depths(4, 1, 1, 1'b0);
    try_configuration(1'b0, 3'b010);
    clear_depths();
    set_depths(0, 2, 256, 1'b0);
    set_depths(2, 1, 1, 1'b0);
    try_configuration(1'b0, 3'b010);
    clear_depths();
    set_depths(0, 6, 256, 1'b0);
    try_configuration(1'b0, 3'b010);
    clear_depths();
    set_depths(0, 8, 256, 1'b0);
    try_configuration(1'b0, 3'b010);
    clear_depths();
    set_depths(0, MAX_TARGETS, 256, 1'b0);
    try_configuration(1'b0, 3'b010);
    clear_depths();
    set_depths(0, MAX_TARGETS, 32, 1'b1);
    try_configuration(1'b0, 3'b010);

    // Depth fields up to 511, also refused for their size
    clear_depths();
    set_depths(0, 1, 511, 1'b0);
    set_depths(1, 1, 1, 1'b0);
    set_depths(2, 2, 256, 1'b0);
    try_configuration(1'b0, 3'b110);
    clear_depths();
    set_depths(0, MAX_TARGETS, 511, 1'b0);
    try_configuration(1'b0, 3'b110);

    // Exactly 512 again, in sixteen SATA pools
    clear_depths();
    set_depths(0, 16, 32, 1'b1);
    try_configuration(1'b1, 3'b000);

    if (wrongly_accepted != "") begin
      $display("Applies accepted with depths summing to more than 512:%s", wrongly_accepted);
    end
  endtask

  // Test 3: the register-domain reset over an acknowledged read
  task automatic test_register_reset();
    const real fall_offsets[3] = '{0.4, 2.5, 4.6};
    int waited;

    register_write(ADDRESS_TARGET_CONFIG + 12'h008, 32'h0001_001F);

    for (int hold = 0; hold <= 3; hold++) begin
      foreach (fall_offsets[index]) begin
        waited = 0;
        do begin
          master_step();
          waited++;
        end while (sampled_acknowledge !== 1'b0 && waited < 40);
        reg_write = 1'b0;
        reg_addr = ADDRESS_NUM_TARGETS;
        reg_req = 1'b1;
        waited = 0;
        do begin
          master_step();
          waited++;
        end while (sampled_acknowledge !== 1'b1 && waited < 60);
        if (sampled_acknowledge !== 1'b1 || sampled_read_data !== 32'(num_targets)) begin
          fail($sformatf("read before the register-domain reset: reg_ack %b, reg_rdata %08h", sampled_acknowledge,
                         sampled_read_data));
        end
        repeat (hold) master_step();

        // reg_rst_n falls between E0 and E1, and the master lets go once the reset is in force
        @(posedge reg_clk);
        #(fall_offsets[index]);
        reg_rst_n = 1'b0;
        repeat (3) @(negedge reg_clk);
        reg_req = 1'b0;
        repeat (REGISTER_RESET_CYCLES - 3) @(negedge reg_clk);
        reg_rst_n = 1'b1;

        // Accesses from the first cycle after the reset ends
        while (register_high_edges < 2) master_step();
        expect_read(ADDRESS_NUM_TARGETS, 32'(num_targets), "read in the first cycle after a register-domain reset");
        expect_read(ADDRESS_TARGET_CONFIG + 12'h008, 32'h0001_001F, "TARGET_CONFIG[2] after a register-domain reset");
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets at start-up
    repeat (20) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);
    checks_on = 1'b1;
    expect_read(ADDRESS_NUM_TARGETS, 32'(num_targets), "start-up");

    if (test_name == "all" || test_name == "core_reset") begin
      test_core_reset();
    end
    if (test_name == "all" || test_name == "apply") begin
      test_apply();
    end
    if (test_name == "all" || test_name == "register_reset") begin
      test_register_reset();
    end

    $display("Handshake: %0d rises after the request ended, %0d second rises, %0d falls with the request high",
             rises_after_release, second_rises, early_falls);
    $display("Handshake: %0d moves of reg_rdata without a read acknowledge, %0d edges with reg_ack high in the reset",
             read_data_moves, reset_acknowledges);
    $display("Register faults (%s): %0d failed checks", test_name, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
