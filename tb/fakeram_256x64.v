// Model of the kit macro fakeram_256x64 with a replacing write. The kit's own
// model ORs each write into the old word, which no real SRAM does.
// +sram_fault=PATH makes the instance whose hierarchical name contains PATH
// (with escapes and spaces removed) hold bit 13 of address 0x4d at 1. PATH
// may be a list separated by commas.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  reg        fault_on;
  string     fault_path;
  string     own_path;
  string     raw_path;
  string     part_path;
  integer    i;
  integer    j;

  initial begin
    fault_on = 1'b0;
    raw_path = $sformatf("%m");
    own_path = "";
    for (i = 0; i < raw_path.len(); i = i + 1) begin
      if (raw_path[i] != "\\" && raw_path[i] != " ") begin
        own_path = {own_path, raw_path.substr(i, i)};
      end
    end

    // gate-level simulation names a macro u_ plus its flat netlist name,
    // so that u_ is dropped to let an RTL path find it
    for (i = 0; i + 5 <= own_path.len(); i = i + 1) begin
      if (own_path.substr(i, i + 4) == ".u_u_") begin
        own_path = {own_path.substr(0, i), own_path.substr(i + 3, own_path.len() - 1)};
      end
    end
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      fault_path = {fault_path, ","};
      part_path = "";
      for (j = 0; j < fault_path.len(); j = j + 1) begin
        if (fault_path[j] != ",") begin
          part_path = {part_path, fault_path.substr(j, j)};
        end else begin
          for (i = 0; part_path.len() > 0 && i + part_path.len() <= own_path.len(); i = i + 1) begin
            if (own_path.substr(i, i + part_path.len() - 1) == part_path) begin
              fault_on = 1'b1;
            end
          end
          part_path = "";
        end
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (fault_on && addr_in == 8'h4d) begin
        rd_out[13] <= 1'b1;
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
