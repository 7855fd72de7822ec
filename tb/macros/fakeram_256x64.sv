module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [256];
  string path;

  initial path = $sformatf("%m");

  always @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= 'x;
    end else if ($isunknown({we_in, addr_in})) begin
      // an unknown write enable or address may hit any word
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else begin
      rd_out <= 64'(fme_macro_fault_pkg::read_word(path, 128'(mem[addr_in])));
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
