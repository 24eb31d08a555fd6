# Hold bit 6 of link 2's UPDATE_COUNT at 0, for the port and for the increment alike
/^    logic selected;$/a\
    logic [15:0] count_q;\
\
    assign update_count[16 * number +: 16] = (number == 2) ? (count_q & 16'hFFBF) : count_q;
s/^      \.q(update_count\[16 \* number +: 16\])$/      .q(count_q)/
