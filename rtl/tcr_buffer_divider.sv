module tcr_buffer_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        flush,
  input  logic        start,
  input  logic [15:0] phase_start,
  input  logic [15:0] phase_end,
  input  logic [12:0] segment_length,
  input  logic [6:0]  pilot_length,

  output logic        busy,
  output logic        done,
  output logic [31:0] phase_step,
  output logic [31:0] ramp_start
);

  // ramps are kept half a table step ahead, so that their top ten bits are
  // the rounded table index
  localparam logic [31:0] IndexRounding = 32'h0020_0000;

  typedef enum logic [2:0] {
    Idle,
    Divide,
    Negate,
    Scale,
    Finish
  } step_t;

  step_t      state;
  logic [3:0] count;

  assign busy = state != Idle;

  // phase difference D, as sign and magnitude; both subtractions run side by
  // side, so that no negation follows the first
  logic [15:0] difference;
  logic [15:0] difference_back;
  logic        difference_negative;
  logic [15:0] difference_magnitude;

  assign difference = phase_end - phase_start;
  assign difference_back = phase_start - phase_end;
  assign difference_negative = difference[15];
  assign difference_magnitude = difference_negative ? difference_back : difference;

  // restoring division of |D| * 2^16 by M, two quotient bits per cycle
  logic        negative;
  logic [12:0] divisor;
  logic [14:0] divisor_three;
  logic [12:0] remainder;
  logic [31:0] quotient;
  logic [14:0] trial;
  logic [1:0]  digit;
  logic [12:0] remainder_next;

  assign trial = {remainder, quotient[31:30]};

  always_comb begin
    if (trial >= divisor_three) begin
      digit = 2'd3;
      remainder_next = 13'(trial - divisor_three);
    end else if (trial >= {1'b0, divisor, 1'b0}) begin
      digit = 2'd2;
      remainder_next = 13'(trial - {1'b0, divisor, 1'b0});
    end else if (trial >= 15'(divisor)) begin
      digit = 2'd1;
      remainder_next = 13'(trial - 15'(divisor));
    end else begin
      digit = 2'd0;
      remainder_next = trial[12:0];
    end
  end

  // (Lp + 1) * delta modulo 2^33, one multiplier bit per cycle from the top
  logic [6:0]  multiplier;
  logic [32:0] product;
  logic [32:0] product_next;

  assign product_next = {product[31:0], 1'b0} + (multiplier[6] ? {phase_step[31], phase_step} : 33'd0);

  logic [15:0] phase_base;
  logic        work_clk;

  tcr_clock_gate u_gate (
    .clk       (clk),
    .en        (start || busy),
    .scan_mode (scan_mode),
    .gclk      (work_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      count <= '0;
      done <= 1'b0;
    end else if (flush) begin
      state <= Idle;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        Idle: begin
          if (start) begin
            state <= Divide;
            count <= '0;
          end
        end
        Divide: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            state <= Negate;
          end
        end
        Negate: begin
          state <= Scale;
          count <= '0;
        end
        Scale: begin
          count <= count + 4'd1;
          if (count == 4'd6) begin
            state <= Finish;
          end
        end
        default: begin
          state <= Idle;
          done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge work_clk) begin
    case (state)
      Idle: begin
        negative <= difference_negative;
        divisor <= segment_length;
        divisor_three <= 15'(segment_length) + {1'b0, segment_length, 1'b0};
        remainder <= '0;
        quotient <= {difference_magnitude, 16'd0};
        multiplier <= pilot_length + 7'd1;
        phase_base <= phase_start;
        product <= '0;
      end
      Divide: begin
        remainder <= remainder_next;
        quotient <= {quotient[29:0], digit};
      end
      Negate: begin
        phase_step <= negative ? -quotient : quotient;
      end
      Scale: begin
        product <= product_next;
        multiplier <= {multiplier[5:0], 1'b0};
      end
      default: begin
        ramp_start <= {phase_base, 16'd0} + product[32:1] + IndexRounding;
      end
    endcase
  end

endmodule
