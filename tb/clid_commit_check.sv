// Commit crossing check

// The core loads the configuration at the crossing's inputs on the
// synchronized request, so those inputs must keep the values that they had
// just after the request rose until that load. A zero-delay simulation never
// shows a torn value, so any change in that window is reported. A change
// while the core is in reset replaces the held values, because the core
// cannot load before its reset ends.
module clid_commit_check (
  input logic        clk,
  input logic        rst,
  input logic        commit_request,
  input logic        commit_arrival,
  input logic [15:0] reg_shift,
  input logic [31:0] reg_dist_threshold,
  input logic [31:0] reg_energy_threshold,
  input logic [2:0]  reg_learn_shift,
  input logic [31:0] reg_weights,
  input logic [3:0]  reg_relearn
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [118:0] held;
  bit open = 1'b0;
  realtime rise_ns = 0;

  function automatic logic [118:0] inputs();
    return {reg_shift, reg_dist_threshold, reg_energy_threshold, reg_learn_shift,
            reg_weights, reg_relearn};
  endfunction

  function automatic string changed(input logic [118:0] value);
    string names;
    names = "";
    if (value[118:103] !== held[118:103]) names = {names, ", dut.cdc.reg_shift"};
    if (value[102:71] !== held[102:71]) names = {names, ", dut.cdc.reg_dist_threshold"};
    if (value[70:39] !== held[70:39]) names = {names, ", dut.cdc.reg_energy_threshold"};
    if (value[38:36] !== held[38:36]) names = {names, ", dut.cdc.reg_learn_shift"};
    if (value[35:4] !== held[35:4]) names = {names, ", dut.cdc.reg_weights"};
    if (value[3:0] !== held[3:0]) names = {names, ", dut.cdc.reg_relearn"};
    return names.substr(2, names.len() - 1);
  endfunction

  // Take the values just after the edge that raises the request
  always @(posedge commit_request) begin
    rise_ns = $realtime;
    #0.001;
    held = inputs();
    open = 1'b1;
  end

  always @(posedge clk)
    if (open && commit_arrival === 1'b1) open = 1'b0;

  always @(reg_shift or reg_dist_threshold or reg_energy_threshold or reg_learn_shift
           or reg_weights or reg_relearn) begin
    if (open && inputs() !== held) begin
      if (rst !== 1'b0) begin
        held = inputs();
      end else begin
        clid_tb_report::errors.push_back(
          $sformatf("%s changed at %0.3f ns, %0.3f ns after the commit request rose, before the core loaded the configuration",
                    changed(inputs()), $realtime, $realtime - rise_ns));
        open = 1'b0;
      end
    end
  end

endmodule

// Bind to the RTL's crossing by module name
bind clid_cdc clid_commit_check commit_check (.*);
