module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  int sram_index = -1;

  // the instance path holds g_sram[N], also when a netlist escapes the flattened name
  function automatic int index_from_path(input string path);
    string key;
    int value;
    int digits;
    int position;

    key = "g_sram";
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        position = start + key.len();
        if (position < path.len() && path[position] == "\\") begin
          position++;
        end
        if (position < path.len() && path[position] == "[") begin
          value = 0;
          digits = 0;
          position++;
          while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
            value = 10 * value + int'(path[position] - "0");
            digits++;
            position++;
          end
          if (digits > 0) begin
            return value;
          end
        end
      end
    end
    return -1;
  endfunction

  initial begin
    sram_index = index_from_path($sformatf("%m"));
    if (sram_index < 0 || sram_index > 11) begin
      $display("BENCH FAIL: no SRAM index 0 to 11 after g_sram[ in %m");
      $fatal(1, "fakeram_256x128 cannot find its SRAM index");
    end
  end

  // read before write, stuck bit applied to the word read
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= faulty_word(memory[addr_in], addr_in);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        gpm_sram_fault_pkg::note_read(sram_index, int'(addr_in));
      end
    end
  end

  function automatic logic [127:0] faulty_word(input logic [127:0] word, input logic [7:0] address);
    logic [127:0] result;
    result = word;
    if (gpm_sram_fault_pkg::fault_enable
        && gpm_sram_fault_pkg::fault_sram == sram_index
        && gpm_sram_fault_pkg::fault_address == int'(address)) begin
      result[gpm_sram_fault_pkg::fault_bit] = gpm_sram_fault_pkg::fault_value;
    end
    if (sram_index >= 0 && sram_index < 12 && gpm_sram_fault_pkg::stuck_enable[sram_index]
        && gpm_sram_fault_pkg::stuck_address[sram_index] == int'(address)) begin
      result[gpm_sram_fault_pkg::stuck_bit[sram_index]] = gpm_sram_fault_pkg::stuck_value[sram_index];
    end
    return result;
  endfunction

endmodule
