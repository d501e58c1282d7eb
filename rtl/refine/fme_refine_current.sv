// ============================================================================
// fme_refine_current.sv   Current block read, aligned with the prediction
// ============================================================================

module fme_refine_current
  import fme_pkg::*;
(
  input  logic                                           clock,
  input  logic                                           reset,
  input  logic                                           test_enable,
  input  logic                                           buffer,
  input  logic                                           issue_valid,
  input  logic [CURRENT_GROUP_BITS-1:0]                  issue_group,
  output logic [CURRENT_BANKS-1:0]                       read_enable,
  output logic [CURRENT_BANKS-1:0][ADDRESS_BITS-1:0]     read_address,
  input  logic [CURRENT_BANKS-1:0][GROUP_BITS-1:0]       read_data,
  output logic [PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0]    current
);

  // Rows reach the subtractor five stages after the window read, so the
  // current read is issued late instead of holding its data.
  localparam int DELAY = 4;

  logic [DELAY-1:0]                          delay_valid;
  logic [DELAY-1:0][CURRENT_GROUP_BITS-1:0]  delay_group;

  always_ff @(posedge clock) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], issue_valid};
    end
  end

  always_ff @(posedge clock) begin
    delay_group <= {delay_group[DELAY-2:0], issue_group};
  end

  // Address
  logic address_valid;
  logic address_rotate;

  always_ff @(posedge clock) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= delay_valid[DELAY-1];
    end
  end

  // Group m sits in bank m mod 2 at word m div 2 of the buffer
  always_ff @(posedge clock) begin
    if (delay_valid[DELAY-1]) begin
      for (int bank = 0; bank < CURRENT_BANKS; bank++) begin
        read_address[bank] <= {buffer, delay_group[DELAY-1][6:1] + 6'(1'(bank) < delay_group[DELAY-1][0])};
      end
      address_rotate <= delay_group[DELAY-1][0];
    end
  end

  assign read_enable = {CURRENT_BANKS{address_valid}};

  // Read
  logic read_valid;
  logic read_rotate;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (address_valid) begin
      read_rotate <= address_rotate;
    end
  end

  // Alignment
  logic                                        data_clock;
  logic [STRIP_GROUPS*GROUP_BITS-1:0]          ordered;

  always_comb begin
    for (int group = 0; group < STRIP_GROUPS; group++) begin
      ordered[group*GROUP_BITS +: GROUP_BITS] = read_data[1'(read_rotate + 1'(group))];
    end
  end

  fme_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    current <= ordered;
  end

endmodule
