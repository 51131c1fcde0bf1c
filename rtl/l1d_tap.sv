// IEEE 1149.1 test access port with IDCODE, BYPASS, BIST_START and BIST_STATUS.
// One 32-bit shift register serves every data register, shortened to the
// selected register's length. Instruction, start request and TDO change on the
// falling edge of tck, everything else on the rising edge.
module l1d_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // memory BIST
  output logic        bist_start_request,
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic [13:0] bist_pass
);

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] BIST_START  = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h1A1D_0001;

  // controller states, encoded as in IEEE 1149.1
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // Kept in the standard's encoding: recoded one-hot, a power-up state that
  // is not one-hot never reaches Test-Logic-Reset by TMS alone.
  (* fsm_encoding = "none" *)
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // BIST status from the clk domain
  logic done_sync;
  logic busy_sync;

  l1d_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({bist_busy, bist_done}),
    .q     ({busy_sync, done_sync})
  );

  // The pass flags are not synchronized. They are copied once, in the tck
  // cycle after the synchronized done rises, when they have been stable for
  // at least a tck period. Done and busy are delayed by the same cycle, so
  // the status never shows done before its pass flags.
  logic        done_seen;
  logic        busy_seen;
  logic [13:0] pass_held;
  logic [15:0] status;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen <= 1'b0;
      busy_seen <= 1'b0;
      pass_held <= '0;
    end else begin
      done_seen <= done_sync;
      busy_seen <= busy_sync;
      if (done_sync && !done_seen) begin
        pass_held <= bist_pass;
      end
    end
  end

  assign status = {done_seen ? pass_held : 14'b0, busy_seen, done_seen};

  // data registers
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;

  always_comb begin
    case (instruction)
      IDCODE:      dr_capture = IDCODE_VALUE;
      BIST_STATUS: dr_capture = {16'b0, status};
      default:     dr_capture = '0;
    endcase
  end

  always_comb begin
    case (instruction)
      IDCODE:      dr_shifted = {tdi, dr_shift[31:1]};
      BIST_STATUS: dr_shifted = {16'b0, tdi, dr_shift[15:1]};
      default:     dr_shifted = {31'b0, tdi};
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // BIST start request
  // The request falls at Capture-DR and rises at Update-DR when a 1 was
  // shifted in, so every start shows a low phase of at least two tck periods
  // and the sequencer starts on the rising edge only. A TAP reset can only
  // lower the request, which starts and stops nothing.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      // Test-Logic-Reset clears the request as trst_n does, so that a TAP
      // reset by TMS alone leaves it known (design review R22).
      bist_start_request <= 1'b0;
    end else if (instruction == BIST_START && state == CAPTURE_DR) begin
      bist_start_request <= 1'b0;
    end else if (instruction == BIST_START && state == UPDATE_DR) begin
      bist_start_request <= dr_shift[0];
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
