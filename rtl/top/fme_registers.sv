// ============================================================================
// fme_registers.sv   AXI4-Lite registers and counters
// ============================================================================

module fme_registers (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_clock,
  input  logic        register_edge,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        result_sent,
  input  logic        ctu_sent,
  input  logic        result_stall,
  input  logic [3:0]  instance_busy,
  input  logic        core_in_reset,

  output logic [7:0]  lambda,
  output logic [3:0]  shape_enable,
  output logic        merge_enable,
  output logic [2:0]  merge_limit
);

  localparam logic [7:0]  ADDRESS_LAMBDA      = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL     = 8'h04;
  localparam logic [7:0]  ADDRESS_CU_COUNT    = 8'h08;
  localparam logic [7:0]  ADDRESS_CTU_COUNT   = 8'h0C;
  localparam logic [7:0]  ADDRESS_STALL_COUNT = 8'h10;
  localparam logic [7:0]  ADDRESS_STATUS      = 8'h14;
  localparam logic [7:0]  ADDRESS_ID          = 8'h18;
  localparam logic [31:0] IDENTIFICATION      = 32'h464D4531;
  localparam logic [1:0]  RESPONSE_OKAY       = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR     = 2'b10;

  // ==========================================================================
  // Core-clock events
  // ==========================================================================

  // Events are registered on the core clock to keep the result port off the
  // counter adders. The counters step on register-clock edges only, so the
  // event of the core edge between two of them is held one more cycle and
  // added with the next one. A count therefore lags its event by one or two
  // core cycles.
  logic event_sent;
  logic event_ctu;
  logic event_stall;
  logic held_sent;
  logic held_ctu;
  logic held_stall;

  always_ff @(posedge core_clock) begin
    event_sent  <= result_sent;
    event_ctu   <= ctu_sent;
    event_stall <= result_stall;
    held_sent   <= event_sent && !register_edge;
    held_ctu    <= event_ctu && !register_edge;
    held_stall  <= event_stall && !register_edge;
  end

  logic [1:0] step_sent;
  logic [1:0] step_ctu;
  logic [1:0] step_stall;

  assign step_sent  = 2'(held_sent) + 2'(event_sent);
  assign step_ctu   = 2'(held_ctu) + 2'(event_ctu);
  assign step_stall = 2'(held_stall) + 2'(event_stall);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [31:0] lambda_register;
  logic [31:0] control_register;
  logic [31:0] cu_count;
  logic [31:0] ctu_count;
  logic [31:0] stall_count;
  logic [31:0] status_register;

  assign status_register = {23'd0, core_in_reset, 4'd0, instance_busy};
  assign lambda          = lambda_register[7:0];
  assign shape_enable    = control_register[3:0];
  assign merge_enable    = control_register[4];
  assign merge_limit     = control_register[10:8];

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        address_held;
  logic [7:0]  write_address;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        awready_q;
  logic        wready_q;
  logic        address_taken;
  logic        data_taken;
  logic        write_now;

  assign address_taken = s_axi_awvalid && s_axi_awready;
  assign data_taken    = s_axi_wvalid && s_axi_wready;
  assign write_now     = address_held && data_held;

  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;

  always_comb begin
    address_held_next = (address_held || address_taken) && !write_now;
    data_held_next    = (data_held || data_taken) && !write_now;
    bvalid_next       = write_now || (bvalid_q && !s_axi_bready);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      bvalid_q     <= 1'b0;
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
    end
    else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
      bvalid_q     <= bvalid_next;
      awready_q    <= !address_held_next && !write_now && !bvalid_next;
      wready_q     <= !data_held_next && !write_now && !bvalid_next;
    end
  end

  always_ff @(posedge clock) begin
    if (address_taken)
      write_address <= s_axi_awaddr;
    if (data_taken) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  logic write_known;

  always_comb begin
    case (write_address)
      ADDRESS_LAMBDA, ADDRESS_CONTROL, ADDRESS_CU_COUNT, ADDRESS_CTU_COUNT,
      ADDRESS_STALL_COUNT, ADDRESS_STATUS, ADDRESS_ID: write_known = 1'b1;
      default:                                        write_known = 1'b0;
    endcase
  end

  // Responses are reset so that no AXI output is unknown after reset.
  always_ff @(posedge clock) begin
    if (!reset_n)
      bresp_q <= RESPONSE_OKAY;
    else if (write_now)
      bresp_q <= write_known ? RESPONSE_OKAY : RESPONSE_SLVERR;
  end

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++)
      result[8 * lane +: 8] = strobe[lane] ? new_value[8 * lane +: 8] : old_value[8 * lane +: 8];
    return result;
  endfunction

  // The step comes from core-clock registers half a register cycle before the
  // edge, so both sums are formed from the count alone and the step only
  // selects one. An adder behind the step missed setup by 36 ps at SS.
  function automatic logic [31:0] stepped(input logic [31:0] count, input logic [1:0] step);
    logic [31:0] plus_one;
    logic [31:0] plus_two;
    plus_one = count + 32'd1;
    plus_two = count + 32'd2;
    case (step)
      2'd0:    return count;
      2'd1:    return plus_one;
      default: return plus_two;
    endcase
  endfunction

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lambda_register  <= 32'h0000_0010;
      control_register <= 32'h0000_051F;
      cu_count         <= 32'd0;
      ctu_count        <= 32'd0;
      stall_count      <= 32'd0;
    end
    else begin
      cu_count    <= stepped(cu_count, step_sent);
      ctu_count   <= stepped(ctu_count, step_ctu);
      stall_count <= stepped(stall_count, step_stall);
      if (write_now && (write_address == ADDRESS_LAMBDA))
        lambda_register <= merge_bytes(lambda_register, write_data, write_strobe) & 32'h0000_00FF;
      if (write_now && (write_address == ADDRESS_CONTROL))
        control_register <= merge_bytes(control_register, write_data, write_strobe) & 32'h0000_071F;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        read_held;
  logic [7:0]  read_address;
  logic        rvalid_q;
  logic        arready_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        read_taken;

  assign read_taken = s_axi_arvalid && s_axi_arready;

  logic read_held_next;
  logic rvalid_next;

  always_comb begin
    read_held_next = read_taken;
    rvalid_next    = read_held || (rvalid_q && !s_axi_rready);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_held <= 1'b0;
      rvalid_q  <= 1'b0;
      arready_q <= 1'b0;
    end
    else begin
      read_held <= read_held_next;
      rvalid_q  <= rvalid_next;
      arready_q <= !read_held_next && !rvalid_next;
    end
  end

  always_ff @(posedge clock) begin
    if (read_taken)
      read_address <= s_axi_araddr;
  end

  logic read_known;

  always_comb begin
    case (read_address)
      ADDRESS_LAMBDA, ADDRESS_CONTROL, ADDRESS_CU_COUNT, ADDRESS_CTU_COUNT,
      ADDRESS_STALL_COUNT, ADDRESS_STATUS, ADDRESS_ID: read_known = 1'b1;
      default:                                        read_known = 1'b0;
    endcase
  end

  // Responses are reset so that no AXI output is unknown after reset.
  always_ff @(posedge clock) begin
    if (!reset_n)
      rresp_q <= RESPONSE_OKAY;
    else if (read_held)
      rresp_q <= read_known ? RESPONSE_OKAY : RESPONSE_SLVERR;
  end

  always_ff @(posedge clock) begin
    if (read_held) begin
      case (read_address)
        ADDRESS_LAMBDA:      rdata_q <= lambda_register;
        ADDRESS_CONTROL:     rdata_q <= control_register;
        ADDRESS_CU_COUNT:    rdata_q <= cu_count;
        ADDRESS_CTU_COUNT:   rdata_q <= ctu_count;
        ADDRESS_STALL_COUNT: rdata_q <= stall_count;
        ADDRESS_STATUS:      rdata_q <= status_register;
        ADDRESS_ID:          rdata_q <= IDENTIFICATION;
        default:             rdata_q <= 32'd0;
      endcase
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign s_axi_awready = awready_q && reset_n;
  assign s_axi_wready  = wready_q && reset_n;
  assign s_axi_bvalid  = bvalid_q && reset_n;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_arready = arready_q && reset_n;
  assign s_axi_rvalid  = rvalid_q && reset_n;
  assign s_axi_rdata   = rdata_q;
  assign s_axi_rresp   = rresp_q;

endmodule
