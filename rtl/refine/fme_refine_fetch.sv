// ============================================================================
// fme_refine_fetch.sv   Window bank read and segment alignment
// ============================================================================

module fme_refine_fetch
  import fme_pkg::*;
(
  input  logic                                               clock,
  input  logic                                               reset,
  input  logic                                               test_enable,
  input  logic                                               buffer,
  input  logic                                               issue_valid,
  input  logic [WINDOW_GROUP_BITS-1:0]                       issue_group,
  input  logic                                               issue_offset,
  input  logic [1:0]                                         issue_hphase,
  input  logic [1:0]                                         issue_vphase,
  input  row_tag_t                                           issue_tag,
  output logic [WINDOW_BANKS-1:0]                            read_enable,
  output logic [WINDOW_BANKS-1:0][ADDRESS_BITS-1:0]          read_address,
  input  logic [WINDOW_BANKS-1:0][GROUP_BITS-1:0]            read_data,
  output logic                                               segment_valid,
  output logic [SEGMENT_PIXELS-1:0][PIXEL_BITS-1:0]          segment,
  output logic [PIXELS_PER_CYCLE-1:0][PHASE_COPIES-1:0][3:1] segment_select,
  output logic [1:0]                                         segment_vphase,
  output row_tag_t                                           segment_tag
);

  // ==========================================================================
  // Address
  // ==========================================================================

  logic       address_clock;
  logic       address_valid;
  logic [1:0] address_rotate;
  logic       address_offset;
  logic [1:0] address_hphase;
  logic [1:0] address_vphase;
  row_tag_t   address_tag;

  fme_clock_gate u_address_gate (
    .clock       (clock),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clock (address_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= issue_valid;
    end
  end

  assign read_enable = {WINDOW_BANKS{address_valid}};

  // Group n sits in bank n mod 4 at word n div 4 of the buffer
  always_ff @(posedge address_clock) begin
    for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
      read_address[bank] <= {buffer, issue_group[7:2] + 6'(2'(bank) < issue_group[1:0])};
    end
    address_rotate <= issue_group[1:0];
    address_offset <= issue_offset;
    address_hphase <= issue_hphase;
    address_vphase <= issue_vphase;
    address_tag    <= issue_tag;
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  logic       read_clock;
  logic       read_valid;
  logic [1:0] read_rotate;
  logic       read_offset;
  logic [1:0] read_hphase;
  logic [1:0] read_vphase;
  row_tag_t   read_tag;

  fme_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (address_valid),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge read_clock) begin
    read_rotate <= address_rotate;
    read_offset <= address_offset;
    read_hphase <= address_hphase;
    read_vphase <= address_vphase;
    read_tag    <= address_tag;
  end

  // ==========================================================================
  // Alignment
  // ==========================================================================

  logic                                    segment_clock;
  logic [SEGMENT_GROUPS*GROUP_BITS-1:0]    ordered;
  logic [SEGMENT_PIXELS-1:0][PIXEL_BITS-1:0] aligned;

  // Bank rotation, then a shift by the pixel offset
  always_comb begin
    for (int group = 0; group < SEGMENT_GROUPS; group++) begin
      ordered[group*GROUP_BITS +: GROUP_BITS] = read_data[2'(read_rotate + 2'(group))];
    end
    for (int pixel = 0; pixel < SEGMENT_PIXELS; pixel++) begin
      aligned[pixel] = read_offset ? ordered[(pixel+1)*PIXEL_BITS +: PIXEL_BITS]
                                   : ordered[pixel*PIXEL_BITS +: PIXEL_BITS];
    end
  end

  fme_clock_gate u_segment_gate (
    .clock       (clock),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clock (segment_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= read_valid;
    end
  end

  always_ff @(posedge segment_clock) begin
    segment        <= aligned;
    segment_vphase <= read_vphase;
    segment_tag    <= read_tag;
  end

  // The horizontal phase selects the tap shifts of every lane, so it is
  // decoded here and copied per lane and slot group. Keep stops synthesis
  // from merging the copies.
  logic [3:1] read_select;

  assign read_select = {read_hphase == 2'd3, read_hphase == 2'd2, read_hphase == 2'd1};

  (* keep *)
  always_ff @(posedge segment_clock) begin
    for (int lane = 0; lane < PIXELS_PER_CYCLE; lane++) begin
      for (int copy = 0; copy < PHASE_COPIES; copy++) begin
        segment_select[lane][copy] <= read_select;
      end
    end
  end

endmodule
