module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];
  string path;

  initial path = $sformatf("%m");

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if ($isunknown(waddr_in)) begin
        for (int i = 0; i < 64; i++) begin
          mem[i] <= 'x;
        end
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // read port, old word on a write to the same address
  always @(posedge rclk) begin
    if (ren_in !== 1'b1 || $isunknown(raddr_in)) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= 64'(fme_macro_fault_pkg::read_word(path, 128'(mem[raddr_in])));
    end
  end

endmodule
