// Small first-in first-out queue in distributed RAM with a combinational head.
module detect_queue #(
    parameter int WIDTH = 8,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             empty
);
    logic [WIDTH-1:0]      entries [1 << DEPTH_LOG2];
    logic [DEPTH_LOG2:0]   write_pointer, read_pointer;
    logic                  full;
    logic                  push_taken, pop_taken, last_entry, last_space;

    assign head       = entries[read_pointer[DEPTH_LOG2-1:0]];
    assign push_taken = push && !full;
    assign pop_taken  = pop && !empty;
    assign last_entry = read_pointer + 1'b1 == write_pointer;
    assign last_space = write_pointer + 1'b1 == {~read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]};

    // The free entry at the write pointer is written in every cycle, pushed or not, so the wide
    // write enable is a register and the push only moves the pointer.
    always_ff @(posedge clk) begin
        if (!full) entries[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    end

    // FLAGS
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            empty         <= 1'b1;
            full          <= 1'b0;
        end else begin
            if (push_taken) write_pointer <= write_pointer + 1'b1;
            if (pop_taken)  read_pointer  <= read_pointer + 1'b1;
            if (push_taken != pop_taken) begin
                empty <= pop_taken && last_entry;
                full  <= push_taken && last_space;
            end
        end
    end
endmodule
