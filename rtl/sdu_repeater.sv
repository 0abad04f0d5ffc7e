// Two-entry update repeater

module sdu_repeater #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The entries are written only from the input side, and the receiver's
  // ready moves only the read pointer and the registered ready. Placed under
  // the receiver's pins, its ready then meets three flops a few microns away
  // instead of the enables of a whole output register.
  logic [1:0][WIDTH-1:0] entry_data;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [1:0]            write_next;
  logic [1:0]            read_next;
  logic                  ready_q;
  logic                  push;
  logic                  pop;

  assign push = in_valid && ready_q;
  assign pop = out_valid && out_ready;
  assign write_next = write_pointer + 2'(push);
  assign read_next = read_pointer + 2'(pop);

  // Pointers and the registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ready_q <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer <= read_next;
      ready_q <= write_next != {~read_next[1], read_next[0]};
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer[0]] <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = write_pointer != read_pointer;
  assign out_data = entry_data[read_pointer[0]];

  // Enable the checks after a full reset
  logic checks_on;

  sdu_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // Check that no push finds both entries full
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!push || write_pointer != {~read_pointer[1], read_pointer[0]});
    end
  end

endmodule
