// ============================================================================
// fakeram7_256x256.sv: 256x256 single-port SRAM simulation model
// ============================================================================

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [256];

  // --------------------------------------------------------------------------
  // Stuck cell for BIST runs
  // --------------------------------------------------------------------------
  // +fault=PATH:ADDRESS:BIT:VALUE makes every read of ADDRESS return VALUE in
  // BIT when PATH ends this instance's name. Names are compared with every
  // separator folded to a dot, so flattened netlists match as well, and %m
  // is taken inside the named block below, whose own level is dropped. A
  // flattened name may carry a prefix such as u_, so PATH may follow an
  // underscore as well as a dot.

  bit fault_on;
  int fault_address;
  int fault_bit;
  bit fault_value;

  function automatic string fault_key(input string name);
    string key;
    bit    cut;
    key = "";
    cut = 1'b0;
    for (int i = 0; i < name.len(); i++) begin
      if ((name[i] >= "a" && name[i] <= "z") || (name[i] >= "A" && name[i] <= "Z") ||
          (name[i] >= "0" && name[i] <= "9") || name[i] == "_") begin
        if (cut && key.len() > 0) key = {key, "."};
        key = $sformatf("%s%c", key, name[i]);
        cut = 1'b0;
      end
      else cut = 1'b1;
    end
    return key;
  endfunction

  function automatic int fault_number(input string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
      return text.substr(2, text.len() - 1).atohex();
    return text.atoi();
  endfunction

  initial begin : fault_setup
    string block;
    string spec;
    string path;
    string own;
    int    colon[3];
    int    found;
    fault_on      = 1'b0;
    fault_address = -1;
    fault_bit     = 0;
    fault_value   = 1'b0;
    block         = ".fault_setup";
    if ($value$plusargs("fault=%s", spec)) begin
      found = 0;
      for (int i = spec.len() - 1; i >= 0 && found < 3; i--)
        if (spec[i] == ":") begin
          colon[found] = i;
          found++;
        end
      if (found == 3) begin
        path = fault_key(spec.substr(0, colon[2] - 1));
        own  = fault_key($sformatf("%m"));
        own  = own.substr(0, own.len() - block.len() - 1);
        if (path.len() > 0 && own.len() >= path.len() &&
            own.substr(own.len() - path.len(), own.len() - 1) == path &&
            (own.len() == path.len() || own[own.len() - path.len() - 1] inside {".", "_"})) begin
          fault_address = fault_number(spec.substr(colon[2] + 1, colon[1] - 1));
          fault_bit     = fault_number(spec.substr(colon[1] + 1, colon[0] - 1));
          fault_value   = spec.substr(colon[0] + 1, spec.len() - 1).atoi() != 0;
          fault_on      = 1'b1;
          $display("%s: cell %0d bit %0d stuck at %0d", own, fault_address, fault_bit, fault_value);
        end
      end
    end
  end

  // A write cycle also reads, so rd_out shows the word before the write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (fault_on && int'(addr_in) == fault_address) rd_out[fault_bit] <= fault_value;
      if (we_in) mem[addr_in] <= wd_in;
    end
  end

endmodule
