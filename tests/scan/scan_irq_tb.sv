`timescale 1ns/1ps

module scan_irq_tb;

  scan_shift_tb shift ();

  // SOURCES
  // One line for each scan flop behind irq: its chain, its place counted from the chain's
  // scan input, and whether irq sees it inverted.
  int source_chain [$];
  int source_position [$];
  bit source_inverted [$];
  string source_name [$];

  task automatic read_sources(string path);
    int file;
    string line;
    int chain;
    int position;
    int inverted;
    string name;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the irq source table %s", path);
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%d %d %d %s", chain, position, inverted, name) != 4) begin
        $fatal(1, "line not understood in %s: %s", path, line);
      end
      source_chain.push_back(chain);
      source_position.push_back(position);
      source_inverted.push_back(inverted != 0);
      source_name.push_back(name);
    end
    $fclose(file);
    if (source_name.size() == 0) $fatal(1, "no irq source in %s", path);
  endtask

  // CHECK
  // After m pulses the flop at place p of a chain holds bit m - p - 1 of the stream sent
  // into it, so irq must be the OR of those bits. It is checked once every source holds
  // a bit of the stream, in the low phase after each pulse. Each source must also be the
  // only one high in some cycle, or a lost input of the OR would go unseen.
  int checked = 0;
  int wrong = 0;
  int high = 0;
  int first_wrong = -1;
  int alone [$];

  initial begin
    string path;
    int cycles;
    int longest;
    int ones;
    int last_one;
    bit value;
    bit expected;
    bit known;
    int unseen;

    if (!$value$plusargs("irq_sources=%s", path)) $fatal(1, "no +irq_sources=TABLE given");
    read_sources(path);
    foreach (source_name[s]) alone.push_back(0);

    // The bench reads its chain lengths at time zero.
    #1ns;
    longest = 0;
    foreach (shift.length[c]) longest = shift.length[c] > longest ? shift.length[c] : longest;
    cycles = longest + shift.PATTERN_BITS;

    for (int pulse = 1; pulse <= cycles; pulse++) begin
      @(negedge shift.clk);
      #(shift.LOW_TIME / 2);
      known = 1;
      expected = 0;
      ones = 0;
      foreach (source_name[s]) begin
        if (pulse - source_position[s] - 1 < 0) begin
          known = 0;
        end else begin
          value = shift.sent(source_chain[s], pulse - source_position[s] - 1) ^ source_inverted[s];
          expected |= value;
          if (value) begin
            ones++;
            last_one = s;
          end
        end
      end
      if (!known) continue;
      checked++;
      if (expected) high++;
      if (ones == 1) alone[last_one]++;
      if (shift.irq !== expected) begin
        if (wrong == 0) first_wrong = pulse;
        wrong++;
      end
    end

    // RESULTS
    $display("irq source                                         chain  place  alone_high");
    unseen = 0;
    foreach (source_name[s]) begin
      $display("%-52s %5d  %5d  %10d", source_name[s], source_chain[s], source_position[s], alone[s]);
      if (alone[s] == 0) unseen++;
    end
    $display("irq in shift: %0d sources, %0d cycles checked, %0d with irq high, %0d wrong",
             source_name.size(), checked, high, wrong);
    if (wrong != 0) begin
      $error("irq: %0d of %0d cycles wrong, first after pulse %0d", wrong, checked, first_wrong);
    end
    if (unseen != 0 || checked == 0) begin
      $error("irq: %0d sources were never the only one high, so their inputs went unchecked", unseen);
    end
  end

endmodule
