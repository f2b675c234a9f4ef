// Simulation stand-in for the two-flop synchronizer, in which a bit can resolve one clk edge late.
module cce_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // MODE
  // +late_sync=normal, late or random (the default), and +late_sync_percent
  // for the chance of a late bit. +late_sync_trace prints every late bit.
  int mode = 2;
  int percent = 50;
  bit trace = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("late_sync=%s", text)) begin
      case (text)
        "normal": mode = 0;
        "late": mode = 1;
        "random": mode = 2;
        default: $error("+late_sync=%s is not normal, late or random", text);
      endcase
    end
    void'($value$plusargs("late_sync_percent=%d", percent));
    trace = $test$plusargs("late_sync_trace");
  end

  // ORDER OF CHANGES
  // A late bit must not be overtaken by a later change of the same bus that
  // could not have arrived with it. Bits of one group (a Gray count, whose
  // skew is held below one source period) keep the order of their changes
  // exactly. Other bits may swap with a change up to window ns later, the
  // spread of their path delays. The testbench sets groups and windows, and
  // by default every change keeps its order.
  localparam int GROUPS = 4;

  int               group [WIDTH];
  realtime          window = 0.0;
  logic [WIDTH-1:0] d_seen;
  realtime          changed_at [WIDTH];

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      group[i] = 0;
      changed_at[i] = 0.0;
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== d_seen[i]) begin
        changed_at[i] = $realtime;
      end
    end
    d_seen = d;
  end

  // STAGES
  // A late bit keeps its old value for one edge and takes d at the next,
  // so it is never late twice for one change and never shows a value that
  // d has already left. Pending bits are decided from the latest change back.
  // Every other bit, a held one included, counts as on time at its latest
  // change, even where that change was undone before this edge.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] held = '0;

  int      transfers = 0;
  int      late_transfers = 0;
  int      late_bits [WIDTH];
  realtime last_late [WIDTH];

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      late_bits[i] = 0;
      last_late[i] = -1.0;
    end
  end

  function automatic bit draw_late();
    case (mode)
      0: return 1'b0;
      1: return 1'b1;
      default: return $urandom_range(99) < percent;
    endcase
  endfunction

  always @(posedge clk) begin
    automatic int               pending [$];
    automatic realtime          on_time [GROUPS];
    automatic logic [WIDTH-1:0] late_now;
    late_now = '0;
    for (int g = 0; g < GROUPS; g++) begin
      on_time[g] = -1.0e12;
    end
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != stage1[i] && !held[i]) begin
        pending.push_back(i);
      end else if (changed_at[i] > on_time[group[i]]) begin
        on_time[group[i]] = changed_at[i];
      end
    end
    pending.rsort() with (changed_at[item]);
    foreach (pending[j]) begin
      automatic int      i = pending[j];
      automatic realtime other = -1.0e12;
      automatic bit      allowed;
      for (int g = 0; g < GROUPS; g++) begin
        if (g != group[i] || g == 0) begin
          other = (on_time[g] > other) ? on_time[g] : other;
        end
      end
      allowed = other <= changed_at[i] + window;
      if (group[i] != 0) begin
        allowed = allowed && on_time[group[i]] <= changed_at[i];
      end
      if (allowed && draw_late()) begin
        late_now[i] = 1'b1;
      end else if (changed_at[i] > on_time[group[i]]) begin
        on_time[group[i]] = changed_at[i];
      end
    end
    for (int i = 0; i < WIDTH; i++) begin
      if (late_now[i]) begin
        held[i] <= 1'b1;
        late_transfers++;
        late_bits[i]++;
        last_late[i] = $realtime;
        if (trace) begin
          $display("LATE %0t %m bit %0d", $time, i);
        end
      end else begin
        if (d[i] != stage1[i]) begin
          transfers++;
        end
        stage1[i] <= d[i];
        held[i] <= 1'b0;
      end
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
