// Node latency monitor

module node_latency_monitor
  import rtu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // accepted node responses, one cycle after the port handshake
  input  logic              stamp_valid,
  input  logic [2:0]        stamp_slice,

  // slice event pulses
  input  logic [SLICES-1:0] first_result,

  output logic [15:0]       latency_max
);

  // Stamps are taken one cycle after the handshake and the pulses pass two
  // flops before the subtraction, so the difference is one cycle too large.
  localparam int STAMP_DELAY = 1;
  localparam int PULSE_DELAY = 2;
  localparam logic [15:0] CORRECTION = 16'(PULSE_DELAY - STAMP_DELAY);

  // count cycles
  logic [15:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // register the pulses beside the slices, then near the monitor
  logic [SLICES-1:0] pulse_near;
  logic [SLICES-1:0] pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_near <= '0;
      pulse <= '0;
    end else begin
      pulse_near <= first_result;
      pulse <= pulse_near;
    end
  end

  // Keep two stamps a slice, because the next node of a short span can be
  // accepted before the first result of the current one has come back.
  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0] next_valid;
  logic [15:0]       head_stamp [SLICES];
  logic [15:0]       next_stamp [SLICES];
  logic [SLICES-1:0] push;
  logic [SLICES-1:0] pop;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      push[s] = stamp_valid && stamp_slice == 3'(s);
      pop[s] = pulse[s] && head_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      next_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (pop[s]) begin
          head_valid[s] <= next_valid[s] || push[s];
          next_valid[s] <= next_valid[s] && push[s];
        end else if (push[s]) begin
          head_valid[s] <= 1'b1;
          next_valid[s] <= head_valid[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (pop[s]) begin
        head_stamp[s] <= next_valid[s] ? next_stamp[s] : now;
        next_stamp[s] <= now;
      end else if (push[s]) begin
        if (head_valid[s]) begin
          next_stamp[s] <= now;
        end else begin
          head_stamp[s] <= now;
        end
      end
    end
  end

  // subtract the stamp of each pulse
  logic [15:0] latency [SLICES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (rst || !pop[s]) begin
        latency[s] <= '0;
      end else begin
        latency[s] <= now - head_stamp[s] - CORRECTION;
      end
    end
  end

  // reduce to the largest value in two steps
  logic [15:0] pair_max [SLICES/2];
  logic [15:0] stage_max;
  logic [15:0] quad_max [2];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      quad_max[q] = pair_max[2*q] > pair_max[2*q+1] ? pair_max[2*q] : pair_max[2*q+1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < SLICES/2; p++) begin
        pair_max[p] <= '0;
      end
      stage_max <= '0;
      latency_max <= '0;
    end else begin
      for (int p = 0; p < SLICES/2; p++) begin
        pair_max[p] <= latency[2*p] > latency[2*p+1] ? latency[2*p] : latency[2*p+1];
      end
      stage_max <= quad_max[0] > quad_max[1] ? quad_max[0] : quad_max[1];
      if (stage_max > latency_max) begin
        latency_max <= stage_max;
      end
    end
  end

endmodule
