// ============================================================================
// fme_tb_axi_master.sv   AXI4-Lite master on the register clock
// ============================================================================

module fme_tb_axi_master (
  input  logic        axi_clk,
  input  logic        monitor_off,

  output logic [7:0]  s_axi_awaddr,
  output logic [2:0]  s_axi_awprot,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [7:0]  s_axi_araddr,
  output logic [2:0]  s_axi_arprot,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);

  import fme_tb_pkg::*;

  // ==========================================================================
  // State
  // ==========================================================================

  longint      aw_edge;
  longint      w_edge;
  longint      ar_edge;
  longint      b_edge;
  longint      r_edge;
  bit          locked;
  int unsigned axi_random;

  int          writes_open;
  int          data_open;
  int          reads_open;
  bit          b_waiting;
  logic [1:0]  b_waiting_resp;
  bit          r_waiting;
  logic [33:0] r_waiting_beat;

  initial begin
    s_axi_awaddr   = 8'd0;
    s_axi_awprot   = 3'd0;
    s_axi_awvalid  = 1'b0;
    s_axi_wdata    = 32'd0;
    s_axi_wstrb    = 4'd0;
    s_axi_wvalid   = 1'b0;
    s_axi_bready   = 1'b0;
    s_axi_araddr   = 8'd0;
    s_axi_arprot   = 3'd0;
    s_axi_arvalid  = 1'b0;
    s_axi_rready   = 1'b0;
    aw_edge        = -1;
    w_edge         = -1;
    ar_edge        = -1;
    b_edge         = -1;
    r_edge         = -1;
    locked         = 1'b0;
    axi_random     = 32'h3C5A_9617;
    writes_open    = 0;
    data_open      = 0;
    reads_open     = 0;
    b_waiting      = 1'b0;
    b_waiting_resp = 2'd0;
    r_waiting      = 1'b0;
    r_waiting_beat = '0;
  end

  // ==========================================================================
  // Lock and timing
  // ==========================================================================

  // Every caller holds the lock for a whole sequence of accesses.
  task automatic lock();
    while (locked)
      @(posedge axi_clk);
    locked = 1'b1;
  endtask

  task automatic unlock();
    locked = 1'b0;
  endtask

  task automatic drive_point();
    @(posedge axi_clk);
    #(skew_ns);
  endtask

  task automatic random_gap();
    if (jitter && random_range(axi_random, 0, 2) == 0)
      repeat (random_range(axi_random, 1, 3))
        drive_point();
  endtask

  // ==========================================================================
  // Channels
  // ==========================================================================

  // Address and data are inverted once taken, since the design must not use them again.
  task automatic address_write(input logic [7:0] address, input int delay);
    repeat (delay)
      drive_point();
    random_gap();
    s_axi_awaddr  = address;
    s_axi_awprot  = 3'd0;
    s_axi_awvalid = 1'b1;
    do
      @(posedge axi_clk);
    while (!s_axi_awready);
    aw_edge = cycle;
    #(skew_ns);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = ~s_axi_awaddr;
  endtask

  task automatic data_write(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay)
      drive_point();
    random_gap();
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_wvalid = 1'b1;
    do
      @(posedge axi_clk);
    while (!s_axi_wready);
    w_edge = cycle;
    #(skew_ns);
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = ~s_axi_wdata;
    s_axi_wstrb  = ~s_axi_wstrb;
  endtask

  task automatic write_response(output logic [1:0] response);
    s_axi_bready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (s_axi_bvalid && s_axi_bready)
        break;
      #(skew_ns);
      s_axi_bready = jitter ? (random_range(axi_random, 0, 2) != 0) : 1'b1;
    end
    response = s_axi_bresp;
    b_edge   = cycle;
    #(skew_ns);
    s_axi_bready = 1'b0;
  endtask

  task automatic address_read(input logic [7:0] address, input int delay);
    repeat (delay)
      drive_point();
    random_gap();
    s_axi_araddr  = address;
    s_axi_arprot  = 3'd0;
    s_axi_arvalid = 1'b1;
    do
      @(posedge axi_clk);
    while (!s_axi_arready);
    ar_edge = cycle;
    #(skew_ns);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = ~s_axi_araddr;
  endtask

  task automatic read_data(output logic [31:0] data, output logic [1:0] response);
    s_axi_rready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (s_axi_rvalid && s_axi_rready)
        break;
      #(skew_ns);
      s_axi_rready = jitter ? (random_range(axi_random, 0, 2) != 0) : 1'b1;
    end
    data     = s_axi_rdata;
    response = s_axi_rresp;
    r_edge   = cycle;
    #(skew_ns);
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Accesses
  // ==========================================================================

  // Delays count register-clock cycles before each channel's valid.
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, input int address_delay = 0, input int data_delay = 0);
    drive_point();
    fork
      address_write(address, address_delay);
      data_write(data, strobe, data_delay);
    join
    write_response(response);
    if (b_edge <= aw_edge || b_edge <= w_edge)
      error($sformatf("write to %02h answered before its address and data were both taken", address));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    drive_point();
    address_read(address, 0);
    read_data(data, response);
  endtask

  // Read and write of one register offered on the same edge.
  task automatic read_and_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [31:0] read_value, output logic [1:0] read_response,
                                output logic [1:0] write_response_code, output bit same_edge);
    bit save_jitter;
    save_jitter = jitter;
    jitter      = 1'b0;
    drive_point();
    fork
      address_write(address, 0);
      data_write(data, strobe, 0);
      address_read(address, 0);
    join
    same_edge = (aw_edge == ar_edge) && (w_edge == ar_edge);
    fork
      write_response(write_response_code);
      read_data(read_value, read_response);
    join
    jitter = save_jitter;
  endtask

  // Two writes whose second half is offered before the first write is
  // answered: the data of the second write right after the data of the first
  // (data_first), or its address right after the address of the first. The
  // port takes one write at a time (interface specification, section 10), so
  // the second half must wait for the first write's response; the monitor
  // fails a second one taken earlier.
  task automatic write_pair(input bit data_first,
                            input logic [7:0] address_0, input logic [31:0] data_0,
                            input logic [7:0] address_1, input logic [31:0] data_1,
                            output logic [1:0] response_0, output logic [1:0] response_1);
    longint first_response_edge;
    drive_point();
    if (data_first)
      data_write(data_0, 4'hF, 0);
    else
      address_write(address_0, 0);
    fork
      if (data_first)
        data_write(data_1, 4'hF, 0);
      else
        address_write(address_1, 0);
      begin
        if (data_first)
          address_write(address_0, 3);
        else
          data_write(data_0, 4'hF, 3);
        write_response(response_0);
        first_response_edge = b_edge;
      end
    join
    if ((data_first ? w_edge : aw_edge) <= first_response_edge)
      error($sformatf("second write's %0s taken on edge %0d, the first write answered on edge %0d",
                      data_first ? "data" : "address", data_first ? w_edge : aw_edge, first_response_edge));
    if (data_first)
      address_write(address_1, 0);
    else
      data_write(data_1, 4'hF, 0);
    write_response(response_1);
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Responses must be held until taken and must answer an open request.
  always begin
    @(posedge axi_clk);
    if (monitor_off || !sinks_armed) begin
      b_waiting   = 1'b0;
      r_waiting   = 1'b0;
      writes_open = 0;
      data_open   = 0;
      reads_open  = 0;
    end
    else begin
      if (b_waiting && !(s_axi_bvalid && s_axi_bresp === b_waiting_resp))
        error("s_axi_bvalid or s_axi_bresp changed before the response was taken");
      if (r_waiting && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} === r_waiting_beat))
        error("s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before the response was taken");
      // one write at a time: no address or data of another write is taken
      // while an earlier write is unanswered
      if (s_axi_awvalid && s_axi_awready && writes_open - int'(s_axi_bvalid && s_axi_bready) > 0)
        error("s_axi_awready took the address of a second write before the first was answered");
      if (s_axi_wvalid && s_axi_wready && data_open - int'(s_axi_bvalid && s_axi_bready) > 0)
        error("s_axi_wready took the data of a second write before the first was answered");
      if (s_axi_awvalid && s_axi_awready)
        writes_open++;
      if (s_axi_wvalid && s_axi_wready)
        data_open++;
      if (s_axi_bvalid && (writes_open == 0 || data_open == 0))
        error("s_axi_bvalid without an open write");
      if (s_axi_bvalid && s_axi_bready) begin
        writes_open--;
        data_open--;
      end
      if (s_axi_arvalid && s_axi_arready)
        reads_open++;
      if (s_axi_rvalid && reads_open == 0)
        error("s_axi_rvalid without an open read");
      if (s_axi_rvalid && s_axi_rready)
        reads_open--;
      b_waiting      = s_axi_bvalid && !s_axi_bready;
      b_waiting_resp = s_axi_bresp;
      r_waiting      = s_axi_rvalid && !s_axi_rready;
      r_waiting_beat = {s_axi_rresp, s_axi_rdata};
    end
  end

endmodule
