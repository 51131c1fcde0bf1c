// TAP reset by TMS alone, with trst_n high and every TAP register free at the start
module tap_reset_check (
  input logic        tck,
  input logic        trst_n,
  input logic        tms,
  input logic        tdi,
  input logic        bist_done,
  input logic        bist_busy,
  input logic [13:0] bist_pass
);

  logic tdo;
  logic bist_start_request;

  // trst_n is an input held high rather than a constant, so that synthesis
  // sees the controller's reset and extracts the state machine as the flow does
  always_comb begin
    assume (trst_n);
  end

  l1d_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .bist_start_request (bist_start_request),
    .bist_done          (bist_done),
    .bist_busy          (bist_busy),
    .bist_pass          (bist_pass)
  );

  // Consecutive rising edges with TMS high
  // The count saturates at five and restarts at the first rising edge with
  // TMS low, so it reads five for exactly as long as the TMS reset holds.
  logic [2:0] high_edges = 3'd0;

  always_ff @(posedge tck) begin
    if (!tms) begin
      high_edges <= 3'd0;
    end else if (high_edges != 3'd5) begin
      high_edges <= high_edges + 3'd1;
    end
  end

  // First falling edge after the fifth
  logic fell_after_five = 1'b0;

  always_ff @(negedge tck) begin
    fell_after_five <= (high_edges == 3'd5);
  end

  always_comb begin
    if (high_edges == 3'd5 && fell_after_five) begin
      request_after_five: assert (!bist_start_request);
    end
  end

  // Reachability
  // The request can still be high between the fifth rising edge and the next
  // falling edge, because its register is on the falling edge.
  always_comb begin
    request_before_fall: cover (high_edges == 3'd5 && !fell_after_five && bist_start_request);
    reset_held: cover (high_edges == 3'd5 && fell_after_five);
  end

  // Controller state
  // Left out when synthesis has recoded the state register, which then no
  // longer holds the encodings of the RTL.
`ifndef PORTS_ONLY
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] IDCODE           = 4'b0001;

  logic fell_in_reset = 1'b0;

  always_ff @(negedge tck) begin
    fell_in_reset <= (u_tap.state == TEST_LOGIC_RESET);
  end

  always_comb begin
    if (high_edges == 3'd5) begin
      state_after_five: assert (u_tap.state == TEST_LOGIC_RESET);
    end
    if (fell_in_reset) begin
      request_in_reset: assert (!bist_start_request);
      instruction_in_reset: assert (u_tap.instruction == IDCODE);
    end
  end
`endif

endmodule
