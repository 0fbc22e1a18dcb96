module wfp_digitizer #(
  parameter int MAX_FIRES = 512,
  parameter int MAX_WINDOWS = 256
) (
  input  logic        dig_clk,
  input  logic        dig_gate,
  output logic [15:0] dig_data,
  input  longint      now,
  input  logic        armed
);

  localparam int GATED = 0;
  localparam int GATED_DROPPED = 1;
  localparam int GATED_EITHER = 2;
  localparam int MAYBE_GATED = 6;

  logic [15:0] windows [MAX_WINDOWS * 512];

  longint gate_edge [MAX_FIRES];
  int     outcome [MAX_FIRES];
  int     window_of [MAX_FIRES];
  bit     gate_seen [MAX_FIRES];
  int     fires = 0;

  // set by a case run
  bit     check_gates = 1'b0;
  int     latency = 16;
  int     errors = 0;
  int     gates = 0;

  longint window_start [$];
  int     window_index [$];

  logic   gate_before = 1'b0;
  longint rise_edge = 0;
  int     rise_fire = -1;

  initial dig_data = '0;

  function automatic bit expects_gate(int code);
    return code == GATED || code == GATED_DROPPED || code == GATED_EITHER || code == MAYBE_GATED;
  endfunction

  function automatic bit needs_gate(int code);
    return code == GATED || code == GATED_DROPPED || code == GATED_EITHER;
  endfunction

  function automatic longint distance(input longint edge_number);
    return edge_number > now ? edge_number - now : now - edge_number;
  endfunction

  task automatic expect_fire(input int index, input longint edge_number, input int code, input int window);
    gate_edge[index] = edge_number;
    outcome[index] = code;
    window_of[index] = window;
    gate_seen[index] = 1'b0;
    if (index >= fires)
      fires = index + 1;
  endtask

  // case state
  task automatic clear();
    fires = 0;
    check_gates = 1'b0;
    latency = 16;
    errors = 0;
    gates = 0;
    window_start.delete();
    window_index.delete();
    gate_before = 1'b0;
    rise_edge = 0;
    rise_fire = -1;
  endtask

  task automatic error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR digitizer at edge %0d: %s", now, text);
  endtask

  // gates missing by an edge
  task automatic check_missing(input longint limit);
    for (int fire = 0; fire < fires; fire++)
      if (needs_gate(outcome[fire]) && !gate_seen[fire] && gate_edge[fire] + 8 < limit)
        error($sformatf("no gate for fire %0d, expected at edge %0d", fire, gate_edge[fire]));
  endtask

  // gate detection
  always @(negedge dig_clk) begin
    if (armed && dig_gate && !gate_before) begin
      rise_edge = now;
      rise_fire = -1;
      gates++;
      if (check_gates) begin
        for (int fire = 0; fire < fires; fire++)
          if (expects_gate(outcome[fire]) && !gate_seen[fire] && gate_edge[fire] == now)
            rise_fire = fire;
        if (rise_fire < 0) begin
          int nearest;
          nearest = -1;
          for (int fire = 0; fire < fires; fire++)
            if (!gate_seen[fire] && (nearest < 0 || distance(gate_edge[fire]) < distance(gate_edge[nearest])))
              nearest = fire;
          if (nearest < 0)
            error("a gate that no fire expects");
          else
            error($sformatf("a gate that no fire expects (nearest: fire %0d, outcome %0d, at edge %0d)",
                            nearest, outcome[nearest], gate_edge[nearest]));
        end else begin
          gate_seen[rise_fire] = 1'b1;
          window_start.push_back(now + latency);
          window_index.push_back(window_of[rise_fire]);
        end
      end
    end
    if (armed && !dig_gate && gate_before && now - rise_edge != 8)
      error($sformatf("gate high for %0d cycles, expected 8", now - rise_edge));
    gate_before = dig_gate;
  end

  // window words, changed on falling edges
  always @(negedge dig_clk) begin
    longint next;
    next = now + 1;
    while (window_start.size() > 0 && next > window_start[0] + 511) begin
      void'(window_start.pop_front());
      void'(window_index.pop_front());
    end
    if (window_start.size() > 0 && next >= window_start[0])
      dig_data <= windows[window_index[0] * 512 + int'(next - window_start[0])];
    else
      dig_data <= '0;
  end

endmodule
