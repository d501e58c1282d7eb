// ============================================================================
// fme_tb.sv   Self-checking top-level testbench of fme_top
// ============================================================================

module fme_tb;

  import fme_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam longint PARTITION_RESULT_DELAY = 8;
  localparam longint TOP_RESULT_DELAY       = 5;
  localparam int     PIXEL_WRITE_EDGES      = 5;
  localparam longint WATCHDOG_IDLE_CYCLES   = 6000;
  localparam longint WATCHDOG_CTU_CYCLES    = 60000;
  localparam longint LONG_STALL_CYCLES      = 2200;
  localparam longint RESET_HEADER_DELAY     = 24;
  localparam longint NEVER                  = 64'h7FFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         axi_phase;

  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic [2:0]   pix_dest;
  logic         pix_last;
  logic         sv_valid;
  logic         sv_ready;
  logic [31:0]  sv_data;
  logic         cost_valid;
  logic         cost_ready;
  logic [127:0] cost_data;
  logic         cost_last;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         nbr_valid;
  logic         nbr_ready;
  logic [63:0]  nbr_data;
  logic         nbr_last;

  logic [7:0]   s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // ==========================================================================
  // Design and models
  // ==========================================================================

  fme_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_dest      (pix_dest),
    .pix_last      (pix_last),
    .sv_valid      (sv_valid),
    .sv_ready      (sv_ready),
    .sv_data       (sv_data),
    .cost_valid    (cost_valid),
    .cost_ready    (cost_ready),
    .cost_data     (cost_data),
    .cost_last     (cost_last),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .nbr_valid     (nbr_valid),
    .nbr_ready     (nbr_ready),
    .nbr_data      (nbr_data),
    .nbr_last      (nbr_last),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  fme_tb_search u_search (
    .clk        (clk),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_dest   (pix_dest),
    .pix_last   (pix_last),
    .sv_valid   (sv_valid),
    .sv_ready   (sv_ready),
    .sv_data    (sv_data),
    .cost_valid (cost_valid),
    .cost_ready (cost_ready),
    .cost_data  (cost_data),
    .cost_last  (cost_last)
  );

  fme_tb_decision u_decision (
    .clk       (clk),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .nbr_valid (nbr_valid),
    .nbr_ready (nbr_ready),
    .nbr_data  (nbr_data),
    .nbr_last  (nbr_last)
  );

  logic axi_monitor_off;

  fme_tb_axi_master u_axi (
    .axi_clk       (axi_clk),
    .monitor_off   (axi_monitor_off),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  longint      core_low_from;
  longint      core_low_to;
  longint      axi_low_from;
  longint      axi_low_to;
  longint      cycle_limit;
  bit          watchdog_on;
  logic [31:0] written_lambda;
  logic [31:0] written_control;
  int          ctus_done_before;
  int          results_before;
  longint      axi_reset_edge;
  longint      axi_release_edge;
  string       case_root;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The register clock rises with clk on odd edges. axi_phase is high for the
  // clk cycle that starts there, driven late like every other bench input.
  task automatic run_clock();
    forever begin
      #(period_ns / 2.0);
      fme_mem_log_pkg::next_edge(cycle + 1);
      cycle++;
      axi_clk = ~axi_clk;
      clk     = 1'b1;
      #(skew_ns);
      axi_phase = axi_clk;
      #(period_ns / 2.0 - skew_ns);
      clk = 1'b0;
    end
  endtask

  function automatic longint axi_edge_after(input longint edge_number, input longint count);
    longint next;
    next = (edge_number % 2 == 1) ? edge_number + 2 : edge_number + 1;
    return next + 2 * (count - 1);
  endfunction

  task automatic drive_point();
    @(posedge clk);
    #(skew_ns);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // between edges and away from the drive point
  task automatic reset_point();
    @(posedge clk);
    #(0.6 * period_ns);
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  always begin
    @(posedge clk);
    if (cycle >= core_low_from && cycle <= core_low_to)
      if (pix_ready !== 1'b0 || cost_ready !== 1'b0 || nbr_ready !== 1'b0
          || sv_valid !== 1'b0 || res_valid !== 1'b0)
        error($sformatf("core in reset: pix_ready %b cost_ready %b nbr_ready %b sv_valid %b res_valid %b",
                        pix_ready, cost_ready, nbr_ready, sv_valid, res_valid));
    if (cycle >= axi_low_from && cycle <= axi_low_to)
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        error($sformatf("registers in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                        s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  end

  // Watchdog
  always begin
    @(posedge clk);
    if (watchdog_on && cycle - progress_cycle > WATCHDOG_IDLE_CYCLES)
      fatal($sformatf("watchdog: no transfer for %0d cycles (sv_ %0d of %0d, res_ %0d of %0d, cost_ %0d of %0d, pix_ %0d, nbr_ %0d)",
                      WATCHDOG_IDLE_CYCLES, u_search.sv_count, sv_lines, u_decision.res_count, res_lines,
                      u_search.cost_taken, cost_lines, u_search.pix_taken, u_decision.nbr_taken));
    if (cycle > cycle_limit)
      fatal($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected_response, input int address_delay = 0,
                           input int data_delay = 0);
    logic [1:0] response;
    u_axi.write(address, data, strobe, response, address_delay, data_delay);
    if (response !== expected_response)
      error($sformatf("write %08h to %02h with strobes %b: response %b, expected %b",
                      data, address, strobe, response, expected_response));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, input logic [1:0] expected_response);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== expected_response)
      error($sformatf("read of %02h: response %b, expected %b", address, response, expected_response));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                            input logic [1:0] expected_response = RESP_OKAY);
    logic [31:0] data;
    reg_read(address, data, expected_response);
    if (data !== expected)
      error($sformatf("read of %02h: %08h, expected %08h", address, data, expected));
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  task automatic write_settings(input int ctu);
    reg_write(REG_LAMBDA, ctu_lambda[ctu], 4'hF, RESP_OKAY);
    reg_write(REG_CONTROL, ctu_control[ctu], 4'hF, RESP_OKAY);
    written_lambda  = ctu_lambda[ctu];
    written_control = ctu_control[ctu];
  endtask

  // Settings go out before each header, whose acceptance frees the port.
  task automatic cost_stream(input bit settings);
    bit taken;
    taken = 1'b1;
    for (int ctu = 0; ctu < ctu_count && taken; ctu++) begin
      u_axi.lock();
      if (settings)
        write_settings(ctu);
      drive_point();
      u_search.send_cost_header(ctu, taken);
      u_axi.unlock();
      if (taken)
        u_search.send_cost_body(ctu, taken);
    end
  endtask

  // The settings of the next CTU are written while the body of this one goes
  // out, after its header has captured its own, so that every cost beat is
  // offered right after the one before. A write ends on a drive point, so the
  // join is always on one.
  task automatic cost_stream_gapless();
    bit     taken;
    longint body_end;
    u_axi.lock();
    write_settings(0);
    drive_point();
    taken = 1'b1;
    for (int ctu = 0; ctu < ctu_count && taken; ctu++) begin
      u_search.send_cost_header(ctu, taken);
      u_axi.unlock();
      if (!taken)
        break;
      fork
        begin
          u_search.send_cost_body(ctu, taken);
          body_end = cycle;
        end
        if (ctu + 1 < ctu_count) begin
          u_axi.lock();
          write_settings(ctu + 1);
        end
      join
      if (taken && ctu + 1 < ctu_count && cycle != body_end)
        error($sformatf("settings of CTU %0d written %0d cycles after the body of CTU %0d",
                        ctu + 1, cycle - body_end, ctu));
    end
  endtask

  task automatic run_pass(input bit settings);
    fork
      cost_stream(settings);
      begin
        drive_point();
        u_search.run_pixels();
      end
      begin
        drive_point();
        u_decision.run_nbr();
      end
    join
  endtask

  task automatic wait_results(input int count);
    while (u_decision.res_count < count)
      @(posedge clk);
  endtask

  task automatic wait_done();
    while (u_decision.res_count < res_lines || u_search.sv_count < sv_lines)
      @(posedge clk);
    watchdog_on = 1'b0;
    wait_cycles(100);
  endtask

  function automatic int ctus_completed(input int results);
    int count = 0;
    for (int ctu = 0; ctu < ctu_count; ctu++)
      if (first_cu[ctu + 1] <= results)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Reset at start
  // ==========================================================================

  task automatic initial_reset();
    longint release_edge;
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    core_low_from = 10;
    axi_low_from  = 10;
    wait_cycles(16);
    reset_point();
    rst_n        = 1'b1;
    axi_rst_n    = 1'b1;
    release_edge = cycle;
    core_low_to  = release_edge + 2;
    axi_low_to   = axi_edge_after(release_edge + 2, 2);
    while (cycle < axi_low_to + 2)
      @(posedge clk);
    $display("memory calls at reset end: %0d register-file writes, %0d register-file reads, %0d RAM writes (cycle %0d)",
             fme_mem_log_pkg::regfile_write_count, fme_mem_log_pkg::regfile_read_count,
             fme_mem_log_pkg::ram_write_count, cycle);
    progress_cycle = cycle;
    sinks_armed    = 1'b1;
    watchdog_on    = 1'b1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_reset_core();
    int          trigger;
    longint      fall_edge;
    longint      release_edge;
    logic [31:0] status;

    trigger = (res_lines >= 16) ? 8 : res_lines / 2;
    fork
      run_pass(1'b1);
      begin
        wait_results(trigger);
        wait_cycles(3);
        reset_point();
        rst_n           = 1'b0;
        fall_edge       = cycle;
        hold_checks_off = 1'b1;
        core_low_from   = fall_edge + 3;
        core_low_to     = NEVER;
        while (cycle < fall_edge + 2)
          @(posedge clk);
        #(skew_ns);
        stream_abort = 1'b1;
        fme_mem_log_pkg::drop_pending();
      end
    join
    results_before   = u_decision.res_count;
    ctus_done_before = ctus_completed(results_before);
    if (results_before >= res_lines)
      error("core reset came after the last result, not in mid-traffic");
    $display("core reset at cycle %0d after %0d results", fall_edge, results_before);

    // register port while the core is in reset
    u_axi.lock();
    reg_expect(REG_LAMBDA, written_lambda);
    reg_expect(REG_CONTROL, written_control);
    reg_read(REG_STATUS, status, RESP_OKAY);
    if (status[8] !== 1'b1)
      error($sformatf("STATUS %08h during core reset, bit 8 expected high", status));
    u_axi.unlock();

    // The new stream is offered while the core is still in reset, all but the
    // first header, which follows RESET_HEADER_DELAY cycles after the release.
    // Its refill beats are offered the whole time and must not be taken before
    // it (send_pix), so a refill that starts from the context of the CTU
    // before the reset fails.
    #(skew_ns);
    stream_abort = 1'b0;
    header_hold  = 1'b1;
    u_search.start_pass();
    u_decision.start_pass();
    fork
      run_pass(1'b1);
      begin
        while (cycle < fall_edge + 40 || !pix_valid || pix_dest !== 3'd4 || !nbr_valid)
          @(posedge clk);
        reset_point();
        rst_n        = 1'b1;
        release_edge = cycle;
        core_low_to  = release_edge + 2;
        while (cycle < release_edge + 3)
          @(posedge clk);
        hold_checks_off = 1'b0;
        progress_cycle  = cycle;
        $display("core reset released at cycle %0d", release_edge);
        while (cycle < release_edge + RESET_HEADER_DELAY)
          @(posedge clk);
        if (u_search.pix_taken != 0)
          error($sformatf("%0d pixel beats taken after the core reset before the first header was offered",
                          u_search.pix_taken));
        header_hold = 1'b0;
      end
    join
    wait_done();
  endtask

  task automatic test_reset_axi();
    int          trigger;
    longint      fall_edge;
    longint      release_edge;

    for (int ctu = 0; ctu < ctu_count; ctu++)
      if (ctu_lambda[ctu] !== RESET_LAMBDA || ctu_control[ctu] !== RESET_CONTROL)
        error($sformatf("case %s does not use the reset values of LAMBDA and CONTROL", case_name));

    trigger = (res_lines >= 16) ? 8 : res_lines / 2;
    fork
      run_pass(1'b0);
      begin
        while (u_decision.res_count < trigger || u_search.headers_taken < ctu_count)
          @(posedge clk);
        if (u_decision.res_count >= res_lines)
          error("register reset came after the last result, not in mid-traffic");

        // values that the reset must clear
        u_axi.lock();
        reg_write(REG_LAMBDA, 32'h0000_005A, 4'hF, RESP_OKAY);
        reg_write(REG_CONTROL, 32'h0000_0203, 4'hF, RESP_OKAY);
        reg_expect(REG_LAMBDA, 32'h0000_005A);
        reg_expect(REG_CONTROL, 32'h0000_0203);

        reset_point();
        axi_rst_n       = 1'b0;
        fall_edge       = cycle;
        axi_monitor_off = 1'b1;
        axi_reset_edge  = axi_edge_after(fall_edge + 2, 2);
        axi_low_from    = axi_reset_edge + 1;
        axi_low_to      = NEVER;
        wait_cycles(12);
        reset_point();
        axi_rst_n        = 1'b1;
        release_edge     = cycle;
        axi_release_edge = axi_edge_after(release_edge + 2, 2);
        axi_low_to       = axi_release_edge;
        $display("register reset from cycle %0d to %0d", fall_edge, release_edge);

        // first register-clock cycle after the release
        while (cycle < axi_edge_after(release_edge + 2, 1))
          @(posedge clk);
        axi_monitor_off = 1'b0;
        reg_expect(REG_LAMBDA, RESET_LAMBDA);
        reg_expect(REG_CONTROL, RESET_CONTROL);
        reg_expect(REG_STALL_COUNT, 32'd0);
        reg_expect(REG_ID, ID_VALUE);
        u_axi.unlock();
      end
    join
    wait_done();
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] previous_count;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic [1:0]  first_response;
    logic [1:0]  second_response;
    bit          same_edge;
    bit          busy_seen;
    longint      gap_read_edge;

    u_axi.lock();
    fork
      run_pass(1'b1);
      begin
        // reset values, before any header
        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_LAMBDA, RESET_LAMBDA);
        reg_expect(REG_CONTROL, RESET_CONTROL);
        reg_expect(REG_CU_COUNT, 32'd0);
        reg_expect(REG_CTU_COUNT, 32'd0);
        reg_expect(REG_STALL_COUNT, 32'd0);
        reg_expect(REG_STATUS, 32'd0);

        // byte strobes
        reg_write(REG_LAMBDA, 32'hA5A5_A5A5, 4'b0001, RESP_OKAY);
        reg_expect(REG_LAMBDA, 32'h0000_00A5);
        reg_write(REG_LAMBDA, 32'h3C3C_3C3C, 4'b1110, RESP_OKAY);
        reg_expect(REG_LAMBDA, 32'h0000_00A5);
        reg_write(REG_CONTROL, 32'h0000_0A03, 4'b0001, RESP_OKAY);
        reg_expect(REG_CONTROL, 32'h0000_0503);
        reg_write(REG_CONTROL, 32'hFFFF_F2FF, 4'b0010, RESP_OKAY);
        reg_expect(REG_CONTROL, 32'h0000_0203);
        reg_write(REG_CONTROL, 32'hFFFF_FFFF, 4'b1100, RESP_OKAY);
        reg_expect(REG_CONTROL, 32'h0000_0203);

        // read-only registers
        reg_write(REG_CU_COUNT, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
        reg_write(REG_CTU_COUNT, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
        reg_write(REG_STALL_COUNT, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
        reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
        reg_write(REG_ID, 32'h0000_0000, 4'hF, RESP_OKAY);
        reg_expect(REG_CU_COUNT, 32'd0);
        reg_expect(REG_CTU_COUNT, 32'd0);
        reg_expect(REG_STALL_COUNT, 32'd0);
        reg_expect(REG_STATUS, 32'd0);
        reg_expect(REG_ID, ID_VALUE);

        // unused offsets
        reg_expect(8'h1C, 32'd0, RESP_SLVERR);
        reg_expect(8'h20, 32'd0, RESP_SLVERR);
        reg_expect(8'h80, 32'd0, RESP_SLVERR);
        reg_expect(8'hFC, 32'd0, RESP_SLVERR);
        reg_write(8'h1C, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
        reg_write(8'h40, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
        reg_expect(REG_LAMBDA, 32'h0000_00A5);
        reg_expect(REG_CONTROL, 32'h0000_0203);

        // address and data in either order
        reg_write(REG_LAMBDA, 32'h0000_0011, 4'hF, RESP_OKAY, 0, 3);
        reg_expect(REG_LAMBDA, 32'h0000_0011);
        reg_write(REG_LAMBDA, 32'h0000_0022, 4'hF, RESP_OKAY, 3, 0);
        reg_expect(REG_LAMBDA, 32'h0000_0022);

        // nothing is written while half of a write is missing
        reg_write(REG_CONTROL, 32'h0000_0377, 4'hF, RESP_OKAY);
        fork
          reg_write(REG_LAMBDA, 32'h0000_0044, 4'hF, RESP_OKAY, 0, 8);
          begin
            wait_cycles(6);
            reg_expect(REG_LAMBDA, 32'h0000_0022);
            gap_read_edge = u_axi.r_edge;
          end
        join
        if (gap_read_edge >= u_axi.w_edge)
          error("the read meant for the gap before the write data came after it");
        reg_expect(REG_LAMBDA, 32'h0000_0044);
        reg_expect(REG_CONTROL, 32'h0000_0317);
        fork
          reg_write(REG_LAMBDA, 32'h0000_0055, 4'hF, RESP_OKAY, 8, 0);
          begin
            wait_cycles(6);
            reg_expect(REG_LAMBDA, 32'h0000_0044);
            gap_read_edge = u_axi.r_edge;
          end
        join
        if (gap_read_edge >= u_axi.aw_edge)
          error("the read meant for the gap before the write address came after it");
        reg_expect(REG_LAMBDA, 32'h0000_0055);
        reg_expect(REG_CONTROL, 32'h0000_0317);

        // read and write of one register on the same edge
        u_axi.read_and_write(REG_LAMBDA, 32'h0000_0033, 4'hF, data, read_response, write_response, same_edge);
        if (!same_edge)
          error($sformatf("read and write offered together were taken on edges %0d (AR), %0d (AW), %0d (W)",
                          u_axi.ar_edge, u_axi.aw_edge, u_axi.w_edge));
        if (data !== 32'h0000_0055 || read_response !== RESP_OKAY || write_response !== RESP_OKAY)
          error($sformatf("same-edge read returned %08h (%b), write %b; expected 00000055, OKAY, OKAY",
                          data, read_response, write_response));
        reg_expect(REG_LAMBDA, 32'h0000_0033);

        // one write at a time: the second write's data, then its address,
        // offered before the first write is answered
        u_axi.write_pair(1'b1, REG_LAMBDA, 32'h0000_0066, REG_CONTROL, 32'h0000_0402, first_response,
                         second_response);
        if (first_response !== RESP_OKAY || second_response !== RESP_OKAY)
          error($sformatf("data-first pair answered %b and %b, OKAY expected", first_response, second_response));
        reg_expect(REG_LAMBDA, 32'h0000_0066);
        reg_expect(REG_CONTROL, 32'h0000_0402);
        u_axi.write_pair(1'b0, REG_CONTROL, 32'h0000_0115, REG_LAMBDA, 32'h0000_0077, first_response,
                         second_response);
        if (first_response !== RESP_OKAY || second_response !== RESP_OKAY)
          error($sformatf("address-first pair answered %b and %b, OKAY expected", first_response, second_response));
        reg_expect(REG_LAMBDA, 32'h0000_0077);
        reg_expect(REG_CONTROL, 32'h0000_0115);
        u_axi.unlock();

        // counters and status in mid-traffic
        wait_results(2);
        previous_count = 32'd0;
        busy_seen      = 1'b0;
        for (int poll = 0; poll < 8; poll++) begin
          u_axi.lock();
          reg_read(REG_CU_COUNT, data, RESP_OKAY);
          if (data < previous_count || data > u_decision.res_total)
            error($sformatf("CU_COUNT %0d after %0d, with %0d results sent", data, previous_count,
                            u_decision.res_total));
          previous_count = data;
          reg_read(REG_STATUS, data, RESP_OKAY);
          if ((data & ~32'h0000_000F) !== 32'd0)
            error($sformatf("STATUS %08h in operation", data));
          if (data[3:0] != 4'd0)
            busy_seen = 1'b1;
          u_axi.unlock();
          wait_cycles(97);
        end
        if (!busy_seen)
          error("STATUS never showed a busy instance during traffic");
      end
    join
    wait_done();
  endtask

  task automatic test_sv_on_demand();
    bit full_pair;
    full_pair = 1'b0;
    for (int ctu = 1; ctu < ctu_count; ctu++)
      if (ctu_mask[ctu - 1] == 20'hF_FFFF && ctu_mask[ctu] == 20'hF_FFFF)
        full_pair = 1'b1;
    if (!full_pair)
      error($sformatf("case %s has no two consecutive CTUs with every CU present", case_name));

    fork
      cost_stream_gapless();
      begin
        drive_point();
        u_search.run_pixels();
      end
      begin
        drive_point();
        u_decision.run_nbr();
      end
    join
    wait_done();
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================

  task automatic check_counts();
    if (u_decision.res_count != res_lines)
      error($sformatf("%0d results received, %0d expected", u_decision.res_count, res_lines));
    if (u_search.sv_count != sv_lines)
      error($sformatf("%0d sv_ beats received, %0d expected", u_search.sv_count, sv_lines));
    if (u_search.cost_taken != cost_lines)
      error($sformatf("%0d cost beats taken, %0d sent", u_search.cost_taken, cost_lines));
    if (u_search.pix_taken != u_search.pix_expected)
      error($sformatf("%0d pixel beats taken, %0d sent", u_search.pix_taken, u_search.pix_expected));
    if (u_decision.nbr_taken != nbr_lines)
      error($sformatf("%0d neighbour beats taken, %0d sent", u_decision.nbr_taken, nbr_lines));
  endtask

  task automatic check_pixel_latency();
    fme_mem_log_pkg::retire_all();
    for (int dest = 0; dest < 4; dest++) begin
      $display("instance %0d: %0d window beats timed, %0d ambiguous, %0d not written within %0d edges",
               dest, fme_mem_log_pkg::beats_timed[dest], fme_mem_log_pkg::beats_ambiguous[dest],
               fme_mem_log_pkg::beats_unwritten[dest], fme_mem_log_pkg::HORIZON);
      if (fme_mem_log_pkg::beats_unwritten[dest] != 0)
        error($sformatf("%0d window beats of instance %0d were not written to a memory",
                        fme_mem_log_pkg::beats_unwritten[dest], dest));
      if (fme_mem_log_pkg::beats_timed[dest] < fme_mem_log_pkg::beats_ambiguous[dest])
        error($sformatf("instance %0d: too few window beats could be timed", dest));
      else if (fme_mem_log_pkg::latency_min[dest] != PIXEL_WRITE_EDGES
               || fme_mem_log_pkg::latency_max[dest] != PIXEL_WRITE_EDGES)
        error($sformatf("instance %0d writes window beats %0d to %0d edges after acceptance, expected %0d",
                        dest, fme_mem_log_pkg::latency_min[dest], fme_mem_log_pkg::latency_max[dest],
                        PIXEL_WRITE_EDGES));

      // an ambiguous beat must still have been written at the expected edge
      foreach (fme_mem_log_pkg::ambiguous_latencies[dest][index])
        if (!fme_mem_log_pkg::ambiguous_latencies[dest][index][PIXEL_WRITE_EDGES]) begin
          error($sformatf("instance %0d wrote a window beat only at edges %b after acceptance", dest,
                          fme_mem_log_pkg::ambiguous_latencies[dest][index]));
          break;
        end
    end
  endtask

  // Another instance may already read for the next CU when a result leaves,
  // so in mid-case the read distance has only an upper bound. Nothing follows
  // the last CU of the case, so its result is timed exactly.
  task automatic check_result_latency();
    longint expected;
    int     last;
    expected = PARTITION_RESULT_DELAY + TOP_RESULT_DELAY;
    for (int index = 0; index < res_lines; index++)
      if (!res_expected[index][7]
          && (u_decision.res_latency[index] < 1 || u_decision.res_latency[index] > expected)) begin
        error($sformatf("result %0d appeared %0d edges after the last partition memory read, 1 to %0d expected",
                        index, u_decision.res_latency[index], expected));
        break;
      end
    last = res_lines - 1;
    if (res_expected[last][7])
      error("the case ends on a result without a shape, so the result timing cannot be checked");
    else if (u_decision.res_latency[last] != expected)
      error($sformatf("last result appeared %0d edges after the last partition memory read, expected %0d",
                      u_decision.res_latency[last], expected));
  endtask

  task automatic check_registers();
    logic [31:0] data;
    int          results;
    int          lower;
    u_axi.lock();
    if (test_name == "reset_axi") begin
      // the counters restart at the register reset
      results = 0;
      lower   = 0;
      for (int index = 0; index < u_decision.res_total_edges.size(); index++) begin
        if (u_decision.res_total_edges[index] >= axi_reset_edge - 4)
          results++;
        if (u_decision.res_total_edges[index] > axi_release_edge + 4)
          lower++;
      end
      reg_read(REG_CU_COUNT, data, RESP_OKAY);
      if (data < lower || data > results)
        error($sformatf("CU_COUNT %0d after the register reset, expected %0d to %0d", data, lower, results));

      results = 0;
      lower   = 0;
      for (int ctu = 0; ctu < ctu_count; ctu++) begin
        if (u_decision.res_edge[first_cu[ctu + 1] - 1] >= axi_reset_edge - 4)
          results++;
        if (u_decision.res_edge[first_cu[ctu + 1] - 1] > axi_release_edge + 4)
          lower++;
      end
      reg_read(REG_CTU_COUNT, data, RESP_OKAY);
      if (data < lower || data > results)
        error($sformatf("CTU_COUNT %0d after the register reset, expected %0d to %0d", data, lower, results));
    end
    else begin
      reg_expect(REG_CU_COUNT, u_decision.res_total);
      reg_expect(REG_CTU_COUNT, ctus_done_before + ctu_count);
      reg_expect(REG_STALL_COUNT, 32'(u_decision.stall_cycles));
    end
    reg_expect(REG_STATUS, 32'd0);
    u_axi.unlock();
  endtask

  task automatic report_figures();
    longint cu32_cycles;
    longint ctu_cycles;
    longint result_latency;
    int     latency_high;
    int     latency_low;

    cu32_cycles    = -1;
    ctu_cycles     = -1;
    result_latency = -1;
    for (int index = 1; index < res_lines; index++)
      if (res_expected[index][4:0] % 5 == 0 && u_decision.res_edge[index] - u_decision.res_edge[index - 1] > cu32_cycles)
        cu32_cycles = u_decision.res_edge[index] - u_decision.res_edge[index - 1];
    for (int ctu = 1; ctu < ctu_count; ctu++)
      if (u_decision.res_edge[first_cu[ctu + 1] - 1] - u_decision.res_edge[first_cu[ctu] - 1] > ctu_cycles)
        ctu_cycles = u_decision.res_edge[first_cu[ctu + 1] - 1] - u_decision.res_edge[first_cu[ctu] - 1];
    for (int index = 0; index < res_lines; index++) begin
      if (u_decision.res_latency[index] < 0)
        error($sformatf("no memory read before result %0d", index));
      else if (u_decision.res_latency[index] - PARTITION_RESULT_DELAY > result_latency)
        result_latency = u_decision.res_latency[index] - PARTITION_RESULT_DELAY;
    end
    latency_high = -1;
    latency_low  = 1000000;
    for (int dest = 0; dest < 4; dest++) begin
      if (fme_mem_log_pkg::latency_max[dest] > latency_high)
        latency_high = fme_mem_log_pkg::latency_max[dest];
      if (fme_mem_log_pkg::latency_min[dest] < latency_low)
        latency_low = fme_mem_log_pkg::latency_min[dest];
    end
    if (cu32_cycles < 0)
      error("workload has no 32x32 CU after its first result");
    if (ctu_cycles < 0)
      error("workload has fewer than two CTUs");
    $display("FIGURE cu32_cycles %0d", cu32_cycles);
    $display("FIGURE ctu_cycles %0d", ctu_cycles);
    $display("FIGURE pixel_latency_cycles %0d", latency_high);
    $display("FIGURE pixel_latency_spread_cycles %0d", latency_high - latency_low);
    $display("FIGURE result_latency_cycles %0d", result_latency);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_test();
    clk             = 1'b0;
    axi_clk         = 1'b0;
    axi_phase       = 1'b0;
    rst_n           = 1'b0;
    axi_rst_n       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 20'd0;
    axi_monitor_off = 1'b0;
    core_low_from   = NEVER;
    core_low_to     = NEVER;
    axi_low_from    = NEVER;
    axi_low_to      = NEVER;
    cycle_limit     = NEVER;
    watchdog_on     = 1'b0;
    written_lambda  = RESET_LAMBDA;
    written_control = RESET_CONTROL;
    ctus_done_before = 0;
    results_before   = 0;
    axi_reset_edge   = 0;
    axi_release_edge = 0;
    cycle           = 0;
    progress_cycle  = 0;
    error_count     = 0;
    stream_abort    = 1'b0;
    hold_checks_off = 1'b0;
    sinks_armed     = 1'b0;
    header_hold     = 1'b0;
    jitter          = 1'b0;
    fme_mem_log_pkg::clear();

    // the sign-off tool appends +period_ns last
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    skew_ns = 0.25 * period_ns;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 4;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload", "bottom_row", "shapes", "merge_rate", "pu_vectors":
        case_name = test_name;
      "reset_core", "reset_axi", "res_stall", "axi", "jitter":
        case_name = "small";
      "sv_on_demand":
        case_name = "workload";
      default: begin
        fatal($sformatf("unknown test %s", test_name));
        return;
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    sv_on_demand = (test_name == "sv_on_demand");
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    $display("test %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);
    if (!load_case(case_root, case_name)) begin
      fatal($sformatf("case %s cannot be loaded", case_name));
      return;
    end
    cycle_limit = WATCHDOG_CTU_CYCLES * longint'(2 * ctu_count + 1) + 20000;

    fork
      run_clock();
    join_none
    initial_reset();

    case (test_name)
      "reset_core":
        test_reset_core();
      "reset_axi":
        test_reset_axi();
      "axi":
        test_axi();
      "sv_on_demand":
        test_sv_on_demand();
      default: begin
        if (test_name == "jitter") begin
          jitter                = 1'b1;
          u_decision.ready_mode = READY_JITTER;
        end
        if (test_name == "res_stall") begin
          u_decision.ready_mode        = READY_STALL;
          u_decision.long_stall_after  = (res_lines >= 12) ? 6 : res_lines / 2;
          u_decision.long_stall_cycles = int'(LONG_STALL_CYCLES);
        end
        run_pass(1'b1);
        wait_done();
      end
    endcase

    check_counts();
    check_pixel_latency();
    if (u_decision.ready_mode == READY_ALWAYS)
      check_result_latency();
    check_registers();
    if (test_name == "res_stall" && !u_decision.long_stall_done)
      error("the long stall of res_ready never started");
    if (test_name == "workload")
      report_figures();
    $display("results %0d, sv_ beats %0d, pixel beats %0d, cost beats %0d, stall cycles %0d, cycles %0d",
             u_decision.res_total, u_search.sv_total, u_search.pix_taken, u_search.cost_taken,
             u_decision.stall_cycles, cycle);
    $display("memory calls: %0d register-file writes, %0d register-file reads, %0d RAM writes",
             fme_mem_log_pkg::regfile_write_count, fme_mem_log_pkg::regfile_read_count,
             fme_mem_log_pkg::ram_write_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial
    run_test();

endmodule
