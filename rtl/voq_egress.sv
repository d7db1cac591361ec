// Egress command FIFO

module voq_egress #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n_core,
  input  logic             command_valid,
  input  logic [WIDTH-1:0] command,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic [2:0]       fill
);

  localparam int STORE = 3;

  logic [WIDTH-1:0] store [STORE];
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [1:0]       stored;
  logic             load;
  logic             from_store;
  logic             bypass;
  logic             push;

  // The pin ready enables the output register directly, so a command
  // stays on the pins until the edge that transfers it.
  assign load = !out_valid || out_ready;
  assign from_store = load && stored != '0;
  assign bypass = load && stored == '0 && command_valid;
  assign push = command_valid && !bypass;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= from_store || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      out_data <= store[read_pointer];
    end else if (bypass) begin
      out_data <= command;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= command;
    end
  end

  // advance the ring pointers
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (from_store) begin
        read_pointer <= read_pointer == 2'(STORE - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer == 2'(STORE - 1) ? '0 : write_pointer + 1'b1;
      end
      stored <= stored + 2'(push) - 2'(from_store);
    end
  end

  assign fill = 3'(stored) + 3'(out_valid);

endmodule
