// Output buffer of whole records and the byte serializer towards the bridge.
module cine_output (
    input  logic        clk,
    input  logic        rst,               // asynchronous

    input  logic        push,
    input  logic [15:0] push_data,
    input  logic        push_first,        // word 0 of a record
    input  logic        push_single,       // last word of an odd record, [15:8] only
    output logic [10:0] free_words,

    output logic [7:0]  out_data,
    output logic        out_valid,
    output logic        out_first,
    input  logic        out_ready
);
    (* no_rw_check *) logic [17:0] buffer [1024];

    logic [10:0] write_point, read_point;
    logic        empty;

    // The free count is registered with this cycle's push in it, so it never overstates. It
    // counts up and down, so that push, which comes late from the ring, only picks the result.
    assign empty = write_point == read_point;

    always_ff @(posedge clk) begin
        if (push) buffer[write_point[9:0]] <= {push_first, push_single, push_data};
    end

    // SERIALIZER
    // A word is read one cycle ahead into a spare register, so a word leaves every two cycles
    // with one block RAM read in flight at most.
    logic [17:0] read_data, word, spare;
    logic        read_valid, word_valid, spare_valid, low_next;
    logic        word_done, word_free, issue;

    assign word_done = word_valid && out_ready && (low_next || word[16]);
    assign word_free = !word_valid || word_done;
    assign issue     = !empty && !spare_valid && !(read_valid && !word_free);

    always_ff @(posedge clk) begin
        if (issue) read_data <= buffer[read_point[9:0]];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_point <= '0;
            read_point  <= '0;
            free_words  <= 11'd1024;
            read_valid  <= 1'b0;
            word_valid  <= 1'b0;
            spare_valid <= 1'b0;
            low_next    <= 1'b0;
            word        <= '0;
            spare       <= '0;
        end else begin
            if (push) write_point <= write_point + 11'd1;
            case ({push, read_valid})
                2'b10:   free_words <= free_words - 11'd1;
                2'b01:   free_words <= free_words + 11'd1;
                default: ;
            endcase
            if (issue) read_point <= read_point + 11'd1;
            read_valid <= issue;

            if (word_free) begin
                word_valid <= spare_valid || read_valid;
                low_next   <= 1'b0;
                if (spare_valid) begin
                    word        <= spare;
                    spare       <= read_data;
                    spare_valid <= read_valid;
                end else if (read_valid) begin
                    word <= read_data;
                end
            end else begin
                if (out_valid && out_ready) low_next <= 1'b1;
                if (read_valid) begin
                    spare       <= read_data;
                    spare_valid <= 1'b1;
                end
            end
        end
    end

    assign out_valid = word_valid;
    assign out_data  = low_next ? word[7:0] : word[15:8];
    assign out_first = word[17] && !low_next;
endmodule
