// Tree-1 clock gate check

module itic_tree1_check (
  input logic CLK,
  input logic ENA
);

  int lane = -1;
  int neighbor = -1;

  function automatic int find(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i + pattern.len();
    return -1;
  endfunction

  // Read the index that follows a pattern and ends at ']'
  function automatic int index_after(string text, string pattern);
    int position;
    int value;
    int digits;
    position = find(text, pattern);
    if (position < 0)
      return -1;
    value = 0;
    digits = 0;
    while (position < text.len() && text[position] >= 8'd48 && text[position] <= 8'd57) begin
      value = 10 * value + int'(text[position]) - 48;
      position++;
      digits++;
    end
    if (digits == 0 || position >= text.len() || text[position] != 8'd93)
      return -1;
    return value;
  endfunction

  // Name the gate from its instance path, which every view keeps
  initial begin
    string path;
    int lane_index;
    int neighbor_index;
    path = $sformatf("%m");
    lane_index = index_after(path, "g_lane[");
    neighbor_index = index_after(path, "g_neighbor[");
    if (find(path, ".u_tree1_gate.") >= 0 && lane_index >= 0 && lane_index < 8 && neighbor_index >= 0
        && neighbor_index < 2) begin
      lane = lane_index;
      neighbor = neighbor_index;
      itic_bench_probe::tree1_found[lane][neighbor]++;
    end
  end

  // Sample the enable where the latch opens
  // A gate whose clock stands still cannot open, so the falling edge of its own clock is where the enable counts.
  always @(negedge CLK) begin
    if (lane >= 0 && itic_bench_probe::tree1_armed && !itic_bench_probe::tree1_allowed[neighbor]) begin
      itic_bench_probe::tree1_checked[lane][neighbor]++;
      if (ENA !== 1'b0)
        itic_bench_probe::tree1_violations++;
      assert (ENA === 1'b0)
      else $error("tree-1 gate of lane %0d, neighbor %0d: enable %b while the neighbor is disabled", lane, neighbor, ENA);
    end
  end

endmodule
