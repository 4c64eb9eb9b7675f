`timescale 1ns/1ps

module scan_shift_checker #(
  parameter int CHAINS = 16,
  parameter int GROUPS = 1,
  parameter int MAX_LENGTH = 4096,
  parameter int WINDOW = 128,
  parameter int POINTS = 16,
  parameter real PERIOD = 5.0,
  parameter int ELEMENTS = 1,
  parameter bit [63:0] ELEMENT_SET = '0
) (
  output logic [GROUPS-1:0]   clocks,
  output logic [CHAINS-1:0]   scan_in,
  input  logic [CHAINS-1:0]   scan_out,
  input  logic [ELEMENTS-1:0] observed
);

  localparam int MAX_SHIFTS = MAX_LENGTH + WINDOW;
  localparam real STAGGER = PERIOD / 4;

  int    input_of [CHAINS];
  int    output_of [CHAINS];
  int    length [CHAINS];
  bit    inverts [CHAINS];
  bit    sent [CHAINS][1:MAX_SHIFTS];
  logic  seen [CHAINS][1:MAX_SHIFTS];
  int    shifts;
  int    chain_of [ELEMENTS];
  int    position_of [ELEMENTS];
  bit    inverted_at [ELEMENTS];
  string name_of [ELEMENTS];
  int    wrong_elements;

  function automatic void read_chains();
    string path;
    int file;
    int number;
    int scan_input;
    int scan_output;
    int flops;
    int inversion;
    int count;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no chain file, give +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %d %d", number, scan_input, scan_output, flops, inversion) == 5) begin
      if (number < 0 || number >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d of %0d flops is out of range", number, flops);
      end
      input_of[number] = scan_input;
      output_of[number] = scan_output;
      length[number] = flops;
      inverts[number] = inversion[0];
      count++;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", chain, path);
      end
    end
    if (count != CHAINS) begin
      $fatal(1, "scan shift: %0d chains in %s, %0d expected", count, path, CHAINS);
    end
  endfunction

  // The bench holds one reference for each element, in the order of their sorted names.
  // The table gives each element's chain, position and inversion in that order.
  function automatic void read_elements();
    string path;
    int file;
    int count;
    bit [63:0] set;
    int index;
    int chain;
    int position;
    int inversion;
    string name;

    if (!$value$plusargs("elements=%s", path)) begin
      $fatal(1, "scan shift: no element table, give +elements=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    if ($fscanf(file, "elements %d set %h\n", count, set) != 2) begin
      $fatal(1, "scan shift: %s does not start with its element count", path);
    end
    if (count != ELEMENTS || set != ELEMENT_SET) begin
      $fatal(1, "scan shift: %s lists %0d elements of set %h, the bench was built for %0d of set %h",
             path, count, set, ELEMENTS, ELEMENT_SET);
    end
    for (int expected = 0; expected < ELEMENTS; expected++) begin
      if ($fscanf(file, "%d %d %d %d %s\n", index, chain, position, inversion, name) != 5 || index != expected) begin
        $fatal(1, "scan shift: %s has no line for element %0d", path, expected);
      end
      if (chain < 0 || chain >= CHAINS || position < 1 || position > length[chain]) begin
        $fatal(1, "scan shift: %s puts %s at position %0d of chain %0d", path, name, position, chain);
      end
      chain_of[index] = chain;
      position_of[index] = position;
      inverted_at[index] = inversion[0];
      name_of[index] = name;
    end
    $fclose(file);
  endfunction

  // a different pseudo-random sequence on every chain, so that a shorter, longer or
  // crossed chain shows at once
  function automatic void make_patterns();
    bit [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ ((chain + 1) * 32'h85eb_ca6b);
      for (int shift = 1; shift <= shifts; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][shift] = state[0];
      end
    end
  endfunction

  function automatic bit follows(int chain, int source, int lag, bit inversion);
    int compared;

    compared = 0;
    for (int shift = lag + 1; shift <= shifts; shift++) begin
      if (seen[chain][shift] !== (sent[source][shift - lag] ^ inversion)) begin
        return 1'b0;
      end
      compared++;
    end
    return compared >= WINDOW / 2;
  endfunction

  function automatic string polarity(bit inversion);
    return inversion ? "inverted" : "not inverted";
  endfunction

  function automatic bit check_chain(int chain);
    int unknown;

    if (follows(chain, chain, length[chain], inverts[chain])) begin
      $display("pass  chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d shifts, %s",
               chain, output_of[chain], input_of[chain], length[chain], polarity(inverts[chain]));
      return 1'b1;
    end

    unknown = 0;
    for (int shift = length[chain] + 1; shift <= shifts; shift++) begin
      if (seen[chain][shift] !== 1'b0 && seen[chain][shift] !== 1'b1) begin
        unknown++;
      end
    end
    for (int distance = 0; distance < CHAINS; distance++) begin
      int source;

      source = (chain + distance) % CHAINS;
      for (int lag = 1; lag + WINDOW / 2 <= shifts; lag++) begin
        for (int inversion = 0; inversion < 2; inversion++) begin
          if (follows(chain, source, lag, inversion[0])) begin
            $display("FAIL  chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d shifts, %s; expected scan_in[%0d] after %0d shifts, %s",
                     chain, output_of[chain], input_of[source], lag, polarity(inversion[0]),
                     input_of[chain], length[chain], polarity(inverts[chain]));
            return 1'b0;
          end
        end
      end
    end
    $display("FAIL  chain %0d: scan_out[%0d] follows no scan input (%0d unknown bits of %0d); expected scan_in[%0d] after %0d shifts, %s",
             chain, output_of[chain], unknown, shifts - length[chain], input_of[chain], length[chain],
             polarity(inverts[chain]));
    return 1'b0;
  endfunction

  // after shift n the element at position p shows the bit sent in shift n - p + 1
  function automatic void check_elements(int shift);
    logic expected;

    for (int index = 0; index < ELEMENTS; index++) begin
      expected = sent[chain_of[index]][shift - position_of[index] + 1] ^ inverted_at[index];
      if (observed[index] !== expected) begin
        wrong_elements++;
        if (wrong_elements <= 10) begin
          $display("FAIL  element %s: position %0d of chain %0d shows %b after %0d shifts, expected %b",
                   name_of[index], position_of[index], chain_of[index], observed[index], shift, expected);
        end
      end
    end
  endfunction

  // Each group's clock rises a quarter period after the one before, as in shift on a tester.
  task automatic pulse_clocks();
    for (int group = 0; group < GROUPS; group++) begin
      fork
        automatic int delayed = group;
        begin
          #(delayed * STAGGER);
          clocks[delayed] = 1'b1;
          #(PERIOD / 2);
          clocks[delayed] = 1'b0;
        end
      join_none
    end
  endtask

  initial begin
    int failed;
    int longest;

    read_chains();
    read_elements();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    shifts = longest + WINDOW;
    make_patterns();

    // scan_in changes after the rising edges and scan_out is read before the next ones.
    // In the last shifts the clocks stop low after their edges, which opens the lockup
    // latches, and every element is read.
    clocks = '0;
    scan_in = '0;
    wrong_elements = 0;
    #(PERIOD);
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[input_of[chain]] = sent[chain][shift];
      end
      #(0.5 * PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[output_of[chain]];
      end
      #(0.1 * PERIOD);
      pulse_clocks();
      if (shift > shifts - POINTS) begin
        #((GROUPS - 1) * STAGGER + 0.55 * PERIOD);
        check_elements(shift);
      end
      #(0.4 * PERIOD);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain)) begin
        failed++;
      end
    end
    if (wrong_elements != 0) begin
      $display("FAIL  %0d element readings of %0d differ from the chain definitions", wrong_elements, ELEMENTS * POINTS);
    end
    if (failed != 0 || wrong_elements != 0) begin
      $fatal(1, "scan shift: FAIL, %0d of %0d chains lose, repeat or change bits, %0d wrong element readings (%0d shifts)",
             failed, CHAINS, wrong_elements, shifts);
    end
    $display("scan shift: PASS, %0d chains, %0d shifts, %0d elements read after each of the last %0d shifts",
             CHAINS, shifts, ELEMENTS, POINTS);
    $finish;
  end

endmodule
