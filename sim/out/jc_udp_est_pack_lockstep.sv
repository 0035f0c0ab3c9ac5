// Reference copy of the estimate packer run beside the bound instance, every output compared.
module jc_udp_est_pack_lockstep
  import jc_pkg::*;
  import jc_out_pkg::*;
#(
  parameter int FLUSH_CYCLES = 9216
) (
  input logic          clk,
  input logic          rst_n,
  input logic          enable,
  input est_rec_t      rec,
  input logic          rec_valid,
  input udp_est_desc_t desc,
  input logic          desc_push,
  input logic          desc_full,
  input logic          ram_write,
  input logic [8:0]    ram_addr,
  input logic [63:0]   ram_data,
  input logic          rec_drop,
  input logic          packet_drop
);

  // REFERENCE
  udp_est_desc_t desc_ref;
  logic          desc_push_ref;
  logic          ram_write_ref;
  logic [8:0]    ram_addr_ref;
  logic [63:0]   ram_data_ref;
  logic          rec_drop_ref;
  logic          packet_drop_ref;

  jc_udp_est_pack_ref #(.FLUSH_CYCLES(FLUSH_CYCLES)) reference (
    .clk, .rst_n, .enable, .rec, .rec_valid,
    .desc(desc_ref), .desc_push(desc_push_ref), .desc_full,
    .ram_write(ram_write_ref), .ram_addr(ram_addr_ref), .ram_data(ram_data_ref),
    .rec_drop(rec_drop_ref), .packet_drop(packet_drop_ref)
  );

  // COMPARE
  // The write data only reaches the slot RAM with its write enable, so it
  // is compared in the cycles that write.
  longint cycles = 0;
  longint writes = 0;
  int     differences = 0;

  initial $display("lockstep: reference bound in %m");

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    if (ram_write) writes <= writes + 1;
    if (desc !== desc_ref || desc_push !== desc_push_ref || ram_write !== ram_write_ref ||
        ram_addr !== ram_addr_ref || (ram_write && ram_data !== ram_data_ref) ||
        rec_drop !== rec_drop_ref || packet_drop !== packet_drop_ref) begin
      differences <= differences + 1;
      $error("lockstep: est_pack differs at cycle %0d: push %b/%b write %b/%b addr %h/%h data %h/%h drops %b%b/%b%b",
             cycles, desc_push, desc_push_ref, ram_write, ram_write_ref, ram_addr, ram_addr_ref,
             ram_data, ram_data_ref, rec_drop, packet_drop, rec_drop_ref, packet_drop_ref);
      $fatal(1, "lockstep: est_pack differs from the reference");
    end
  end

  final $display("lockstep: %0d cycles compared, %0d record words written", cycles, writes);

endmodule

bind jc_udp_est_pack jc_udp_est_pack_lockstep #(.FLUSH_CYCLES(FLUSH_CYCLES)) lockstep (.*);
