// SRAM macro model, 256 x 128

// Every clock edge of every macro is queued here for the testbench. The
// package stands in this file because the sign-off command reads the model
// ahead of the testbench.
package fakeram_monitor;

  typedef struct {
    int       bank;
    int       macro;
    bit       enabled;
    bit       write;
    bit [7:0] address;
  } access_t;

  access_t accesses [$];

  // instances that could not tell their bank and macro from their name
  int unknown_places = 0;
  int instances = 0;

  // read a number in brackets after a key, such as g_bank[1]
  function automatic int index_after(string path, string key);
    byte digit;
    for (int start = 0; start + key.len() < path.len(); start++)
      if (path.substr(start, start + key.len() - 1) == key) begin
        digit = path.getc(start + key.len());
        if (digit >= 8'h30 && digit <= 8'h39)
          return int'(digit) - 'h30;
      end
    return -1;
  endfunction

endpackage

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

  // Report every clock edge with the bank and macro of this instance. An edge
  // without the chip enable is reported too, since the clock gate must then
  // have stayed closed.
  int bank = -1;
  int macro = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    bank = fakeram_monitor::index_after(path, "g_bank[");
    macro = fakeram_monitor::index_after(path, "g_macro[");
    fakeram_monitor::instances++;
    if (bank < 0 || macro < 0)
      fakeram_monitor::unknown_places++;
  end

  always @(posedge clk) begin
    fakeram_monitor::access_t access;
    access.bank = bank;
    access.macro = macro;
    access.enabled = (ce_in === 1'b1);
    access.write = (we_in === 1'b1);
    access.address = addr_in;
    fakeram_monitor::accesses.push_back(access);
  end

endmodule
