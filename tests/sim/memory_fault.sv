package memory_fault;

  typedef struct {
    bit planted;
    int word;
    int bit_index;
    bit value;
  } fault_t;

  // The path in +fault_memory may start at any level of the hierarchy, so it is matched
  // against the tail of the instance's own path. Escaped names lose their backslash and space.
  function automatic bit names(string path, string memory);
    string own;
    int    start;

    own = "";
    foreach (path[i]) begin
      if (path[i] != "\\" && path[i] != " ") begin
        own = {own, path.substr(i, i)};
      end
    end
    if (own == memory) begin
      return 1'b1;
    end
    start = own.len() - memory.len();
    return start > 0 && own[start - 1] == "." && own.substr(start, own.len() - 1) == memory;
  endfunction

  // one cell stuck, from +fault_memory, +fault_word, +fault_bit and +fault_value
  function automatic fault_t plant(string path, int words, int width);
    fault_t fault;
    string  memory;
    int     value;

    fault.planted = 1'b0;
    if (!$value$plusargs("fault_memory=%s", memory) || !names(path, memory)) begin
      return fault;
    end
    if (!$value$plusargs("fault_word=%d", fault.word) || !$value$plusargs("fault_bit=%d", fault.bit_index)
        || !$value$plusargs("fault_value=%d", value)) begin
      $fatal(1, "fault: %s needs +fault_word, +fault_bit and +fault_value", memory);
    end
    if (fault.word < 0 || fault.word >= words || fault.bit_index < 0 || fault.bit_index >= width
        || value < 0 || value > 1) begin
      $fatal(1, "fault: word %0d bit %0d stuck at %0d is outside %s (%0d words of %0d bits)",
             fault.word, fault.bit_index, value, path, words, width);
    end
    fault.value = value[0];
    fault.planted = 1'b1;
    $display("fault: planted in %s, word %0d bit %0d stuck at %0d", path, fault.word, fault.bit_index, value);
    return fault;
  endfunction

endpackage
