// Geometry, aperture and window tables of the delay unit, written from the register file.
module geometry_tables (
    input  logic              clk,
    input  logic              rst,

    input  logic              table_we,
    input  logic [3:0]        table_id,
    input  logic [11:0]       table_address,
    input  logic [31:0]       table_data,

    input  logic [8:0]        point_address,    // element, line step, transmit origin, mux group
    output logic [3:0][35:0]  point_data,       // one copy per beam, three cycles after the address
    output logic [31:0]       point_setup,      // copy for the job sequencer
    input  logic [9:0]        scalar_address,   // element arc, line arc, aperture scale
    output logic [3:0][17:0]  scalar_data,
    output logic [16:0]       scalar_setup,
    input  logic [6:0]        origin_address,   // line origin
    output logic [3:0][35:0]  origin_data,
    input  logic [3:0][7:0]   window_address,   // one port per beam
    output logic [3:0][31:0]  window_data       // {WH, WF}
);
    // TABLE IDS
    localparam logic [3:0] ELEMENT = 4'd0;
    localparam logic [3:0] ELEMENT_ARC = 4'd1;
    localparam logic [3:0] LINE_ORIGIN = 4'd2;
    localparam logic [3:0] LINE_STEP = 4'd3;
    localparam logic [3:0] LINE_ARC = 4'd4;
    localparam logic [3:0] TRANSMIT_ORIGIN = 4'd5;
    localparam logic [3:0] APERTURE = 4'd6;
    localparam logic [3:0] WINDOW_FUNDAMENTAL = 4'd7;
    localparam logic [3:0] WINDOW_HARMONIC = 4'd8;
    localparam logic [3:0] MUX_GROUP = 4'd9;

    // WRITE REQUEST
    logic        request;
    logic [3:0]  request_id;
    logic [11:0] request_address;
    logic [31:0] request_data;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) request <= 1'b0;
        else     request <= table_we;
    end

    always_ff @(posedge clk) begin
        request_id      <= table_id;
        request_address <= table_address;
        request_data    <= table_data;
    end

    // WRITE DECODE
    logic [1:0]  point_enable, origin_enable, window_enable;
    logic        scalar_enable;
    logic [8:0]  point_write_address;
    logic [9:0]  scalar_write_address;
    logic [35:0] point_write_data;
    logic [1:0]  lane;

    assign lane = request_address[0] ? 2'b10 : 2'b01;

    always_comb begin
        point_enable         = '0;
        origin_enable        = '0;
        window_enable        = '0;
        scalar_enable        = 1'b0;
        point_write_address  = {2'b00, request_address[7:1]};
        scalar_write_address = {3'b000, request_address[6:0]};
        point_write_data     = {request_data[17:0], request_data[17:0]};

        // Addresses beyond a table's size are ignored.
        if (request) begin
            case (request_id)
                ELEMENT: point_enable = request_address[11:8] == '0 ? lane : 2'b00;
                ELEMENT_ARC: scalar_enable = request_address[11:7] == '0;
                LINE_ORIGIN: origin_enable = request_address[11:8] == '0 ? lane : 2'b00;
                LINE_STEP: begin
                    point_enable        = request_address[11:8] == '0 ? lane : 2'b00;
                    point_write_address = {2'b01, request_address[7:1]};
                end
                LINE_ARC: begin
                    scalar_enable        = request_address[11:7] == '0;
                    scalar_write_address = {3'b001, request_address[6:0]};
                end
                TRANSMIT_ORIGIN: begin
                    point_enable        = request_address[11:6] == '0 ? lane : 2'b00;
                    point_write_address = {4'b1000, request_address[5:1]};
                end
                APERTURE: begin
                    scalar_enable        = request_address[11:9] == '0;
                    scalar_write_address = {1'b1, request_address[8:0]};
                end
                WINDOW_FUNDAMENTAL: window_enable = request_address[11:8] == '0 ? 2'b01 : 2'b00;
                WINDOW_HARMONIC: window_enable = request_address[11:8] == '0 ? 2'b10 : 2'b00;
                MUX_GROUP: begin
                    point_enable        = request_address[11:6] == '0 ? 2'b11 : 2'b00;
                    point_write_address = {3'b110, request_address[5:0]};
                    point_write_data    = {4'b0000, request_data};
                end
                default: ;
            endcase
        end
    end

    // WRITE PORTS
    // The decoded writes are registered once more, because the table block RAMs lie on different
    // rows of the centre and the decode leaves no room for that route.
    logic [1:0]  point_write, origin_write;
    logic        scalar_write;
    logic [8:0]  point_port_address;
    logic [9:0]  scalar_port_address;
    logic [6:0]  origin_port_address;
    logic [35:0] point_port_data;
    logic [17:0] port_data;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            point_write  <= '0;
            origin_write <= '0;
            scalar_write <= 1'b0;
        end else begin
            point_write  <= point_enable;
            origin_write <= origin_enable;
            scalar_write <= scalar_enable;
        end
    end

    always_ff @(posedge clk) begin
        point_port_address  <= point_write_address;
        scalar_port_address <= scalar_write_address;
        origin_port_address <= request_address[7:1];
        point_port_data     <= point_write_data;
        port_data           <= request_data[17:0];
    end

    // MEMORIES
    logic [35:0] point_read, origin_read;
    logic [17:0] scalar_read;

    delay_ram #(.ADDRESS_WIDTH(9), .LANES(2), .LANE_WIDTH(18)) point_table (
        .clk, .write_enable(point_write), .write_address(point_port_address),
        .write_data(point_port_data), .read_address(point_address), .read_data(point_read)
    );

    delay_ram #(.ADDRESS_WIDTH(10), .LANES(1), .LANE_WIDTH(18)) scalar_table (
        .clk, .write_enable(scalar_write), .write_address(scalar_port_address),
        .write_data(port_data), .read_address(scalar_address), .read_data(scalar_read)
    );

    delay_ram #(.ADDRESS_WIDTH(7), .LANES(2), .LANE_WIDTH(18)) origin_table (
        .clk, .write_enable(origin_write), .write_address(origin_port_address),
        .write_data({port_data, port_data}), .read_address(origin_address),
        .read_data(origin_read)
    );

    // READ COPIES
    // The beams lie along the block RAM rows, so each takes its own registered copy of the table
    // data instead of one broadcast into its adders and multipliers. keep stops synthesis from
    // merging the copies.
    for (genvar beam = 0; beam < 4; beam++) begin : copy
        (* keep *) logic [35:0] point, origin;
        (* keep *) logic [17:0] scalar;

        (* keep *)
        always_ff @(posedge clk) begin
            point  <= point_read;
            origin <= origin_read;
            scalar <= scalar_read;
        end

        assign point_data[beam]  = point;
        assign origin_data[beam] = origin;
        assign scalar_data[beam] = scalar;
    end

    (* keep *) logic [31:0] point_held;
    (* keep *) logic [16:0] scalar_held;

    (* keep *)
    always_ff @(posedge clk) begin
        point_held  <= point_read[31:0];
        scalar_held <= scalar_read[16:0];
    end

    assign point_setup  = point_held;
    assign scalar_setup = scalar_held;

    // One copy of the windows per beam, because every beam reads both windows in every cycle. Each
    // copy registers its write once more beside it, because the enables go to the byte enables of
    // block RAMs across the rows. Tables are written only while no job runs.
    for (genvar beam = 0; beam < 4; beam++) begin : window
        (* keep *) logic [1:0]  write_enable;
        (* keep *) logic [7:0]  write_address;
        (* keep *) logic [15:0] write_data;

        (* keep *)
        always_ff @(posedge clk or posedge rst) begin
            if (rst) write_enable <= '0;
            else     write_enable <= window_enable;
        end

        (* keep *)
        always_ff @(posedge clk) begin
            write_address <= request_address[7:0];
            write_data    <= request_data[15:0];
        end

        delay_ram #(.ADDRESS_WIDTH(8), .LANES(2), .LANE_WIDTH(16)) table_copy (
            .clk, .write_enable, .write_address, .write_data({write_data, write_data}),
            .read_address(window_address[beam]), .read_data(window_data[beam])
        );
    end
endmodule
