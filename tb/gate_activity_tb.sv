// ---------------------------------------------------------------------------
// gate_activity_tb.sv  clock gate edge counts against a recorded table
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

package gate_activity_pkg;

  class gate_counter;
    string path;
    int    edges;

    function new(string path);
      this.path = path;
      this.edges = 0;
    endfunction
  endclass

  gate_counter counters[$];
  bit          counting = 1'b0;

  // Gate path below the design, as the tables name it. A flattened copy
  // of the design names the cell with an escaped name, which is read the
  // same way.
  function automatic string design_path(string scope);
    string path;
    int    first;
    int    last;
    path = "";
    for (int i = 0; i < scope.len(); i++)
      if (scope[i] != "\\" && scope[i] != " ")
        path = {path, scope.substr(i, i)};
    first = 0;
    last = path.len() - 1;
    for (int i = 0; i + 5 <= path.len(); i++)
      if (path.substr(i, i + 4) == ".dut.") begin
        first = i + 5;
        break;
      end
    for (int i = first; i + 23 <= path.len(); i++)
      if (path.substr(i, i + 22) == ".u_cell.u_gate_activity") begin
        last = i - 1;
        break;
      end
    return path.substr(first, last);
  endfunction

endpackage

// ===========================================================================
// Monitor of one clock gate
// ===========================================================================
module gate_activity_monitor (
  input wire gclk,
  input wire scan_en
);
  import gate_activity_pkg::*;

  gate_counter counter;

  initial begin
    string path;
    path = design_path($sformatf("%m"));
    counter = new(path);
    counters.push_back(counter);
  end

  always @(posedge gclk)
    if (counting && !scan_en)
      counter.edges++;

endmodule

// ===========================================================================
// Bench
// ===========================================================================
module gate_activity_tb;
  import gate_activity_pkg::*;

  cumin_mrx_tb u_bench ();

  // The monitor goes into the gate cell rather than mrx_clock_gate,
  // because the mutant runs simulate a flattened copy of the design in
  // which only the cells remain.
  bind sg13g2_slgcp_1 gate_activity_monitor u_gate_activity (
    .gclk    (GCLK),
    .scan_en (SCE)
  );

  string test_name = "";
  string table_dir = "tests/gate_activity";
  string table_file = "";
  bit    record = 1'b0;
  bit    table_failed = 1'b0;
  int    expected [string];

  // Table lines, split at spaces, tabs and line ends, all of which code
  // at or below a space
  function automatic void split_words(input string line, output string words[$]);
    string word;
    words = {};
    word = "";
    for (int i = 0; i < line.len(); i++)
      if (line[i] <= " ") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic bit is_number(input string word);
    if (word.len() == 0)
      return 1'b0;
    for (int i = 0; i < word.len(); i++)
      if (word[i] < "0" || word[i] > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void table_fail(input string message);
    table_failed = 1'b1;
    $display("BENCH FAIL gate_activity %s: %s", test_name, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Expected table
  // ---------------------------------------------------------------------------
  initial begin : read_table
    int    file;
    int    line_number;
    string line;
    string words[$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("gate_table_dir=%s", table_dir));
    record = $test$plusargs("record");

    if (!record) begin
      table_file = {table_dir, "/", test_name, ".txt"};
      file = $fopen(table_file, "r");
      if (file == 0) begin
        table_fail({"no table ", table_file});
      end else begin
        line_number = 0;
        while ($fgets(line, file) != 0) begin
          line_number++;
          split_words(line, words);
          if (words.size() == 0 || words[0].substr(0, 0) == "#")
            continue;
          if (words.size() != 2 || !is_number(words[1]))
            table_fail($sformatf("%s line %0d not read", table_file, line_number));
          else if (expected.exists(words[0]))
            table_fail($sformatf("%s line %0d repeats %s", table_file, line_number, words[0]));
          else
            expected[words[0]] = words[1].atoi();
        end
        $fclose(file);
        if (expected.num() == 0)
          table_fail({"no rows in ", table_file});
      end
    end
  end

  // Counting starts once the bench's reset sequence is over, because
  // the edges before it depend on the simulator's start state.
  initial begin : window
    wait (u_bench.started);
    counting = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Comparison at the end of the run
  // ---------------------------------------------------------------------------
  // Runs after the bench's own $finish, so a mismatch is printed after
  // its BENCH PASS and a clean run leaves that line last.
  final begin
    bit seen [string];

    counters.sort() with (item.path);

    if (record) begin
      foreach (counters[i])
        $display("GATE_ACTIVITY %s %0d", counters[i].path, counters[i].edges);
    end else if (u_bench.failed) begin
      $display("gate_activity %s: not compared, the run failed", test_name);
    end else if (!table_failed) begin
      if (counters.size() == 0)
        table_fail("no clock gate found");
      foreach (counters[i]) begin
        seen[counters[i].path] = 1'b1;
        if (!expected.exists(counters[i].path))
          table_fail($sformatf("%s: %0d edges, no row in %s",
                               counters[i].path, counters[i].edges, table_file));
        else if (counters[i].edges != expected[counters[i].path])
          table_fail($sformatf("%s: %0d edges, expected %0d", counters[i].path,
                               counters[i].edges, expected[counters[i].path]));
      end
      foreach (expected[path])
        if (!seen.exists(path))
          table_fail($sformatf("%s: row in %s matches no clock gate", path, table_file));
    end
  end

endmodule
