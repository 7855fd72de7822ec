package fme_macro_fault_pkg;

  // stuck bit: instance path suffix of the faulty macro (empty for none), bit number and value
  string fault_path = "";
  int fault_bit = 0;
  bit fault_value = 1'b0;

  function automatic bit fault_here(string path);
    int start;
    if (fault_path.len() == 0 || fault_path.len() > path.len()) begin
      return 1'b0;
    end
    start = path.len() - fault_path.len();
    return path.substr(start, path.len() - 1) == fault_path;
  endfunction

  function automatic logic [127:0] read_word(string path, logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (fault_here(path) && fault_bit >= 0 && fault_bit < 128) begin
      result[fault_bit[6:0]] = fault_value;
    end
    return result;
  endfunction

endpackage
