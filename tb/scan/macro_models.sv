// SRAM models for the scan shift bench

package scan_macro_watch;
  int enabled_edges = 0;
endpackage

// Count every clock edge that finds a macro enabled, since a shift must leave the memories alone. The read data
// only reaches the data inputs of scan flops, which the shift does not use.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input        [7:0]   addr_in,
  input                we_in,
  input        [127:0] wd_in,
  input                clk,
  input                ce_in
);
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      scan_macro_watch::enabled_edges++;
    end
    rd_out <= 'x;
  end
endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input        [7:0]  addr_in,
  input               we_in,
  input        [63:0] wd_in,
  input               clk,
  input               ce_in
);
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      scan_macro_watch::enabled_edges++;
    end
    rd_out <= 'x;
  end
endmodule
