// Field layouts and code tables shared by the data cache modules.
package dcu_pkg;

    // TAG ENTRY
    // One way's entry in a tag word: tag in [18:0], valid in [19], dirty in [20] and
    // parity in [23:21], each parity bit even over seven of the 21 bits below it.
    function automatic logic [2:0] entry_parity(input logic [20:0] fields);
        entry_parity[0] = ^fields[6:0];
        entry_parity[1] = ^fields[13:7];
        entry_parity[2] = ^fields[20:14];
    endfunction

    function automatic logic [23:0] make_entry(input logic [18:0] tag, input logic valid, input logic dirty);
        logic [20:0] fields;
        fields = {dirty, valid, tag};
        make_entry = {entry_parity(fields), fields};
    endfunction

    function automatic logic entry_parity_bad(input logic [23:0] entry);
        entry_parity_bad = |(entry[23:21] ^ entry_parity(entry[20:0]));
    endfunction

    // Marked entry: valid 0, dirty 1, tag 0
    localparam logic [23:0] ENTRY_MARKED = make_entry(19'h0, 1'b0, 1'b1);

    // SEC-DED (72,64) CODE
    // Data bit j has column j: the 56 weight-3 bytes in increasing order, then the
    // eight lowest weight-5 bytes. Check bit i covers the data bits whose column has bit i.
    typedef logic [63:0][7:0] column_table_t;
    typedef logic [7:0][63:0] row_table_t;

    function automatic int weight(input logic [7:0] value);
        weight = 0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            weight += int'(value[bit_index]);
        end
    endfunction

    function automatic column_table_t build_columns();
        int count;
        count = 0;
        build_columns = '0;
        for (int value = 0; value < 256; value++) begin
            if (weight(value[7:0]) == 3) begin
                build_columns[count] = value[7:0];
                count++;
            end
        end
        for (int value = 0; value < 256; value++) begin
            if (weight(value[7:0]) == 5 && count < 64) begin
                build_columns[count] = value[7:0];
                count++;
            end
        end
    endfunction

    localparam column_table_t ECC_COLUMNS = build_columns();

    function automatic row_table_t build_rows();
        for (int row = 0; row < 8; row++) begin
            for (int column = 0; column < 64; column++) begin
                build_rows[row][column] = ECC_COLUMNS[column][row];
            end
        end
    endfunction

    localparam row_table_t ECC_ROWS = build_rows();

    // Even-weight syndrome left by a word written as poisoned
    localparam logic [7:0] ECC_POISON = 8'h03;

endpackage
