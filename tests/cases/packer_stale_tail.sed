s/^\(            q_valid <= \)resp_row\[37\];/\1resp_row[37] || resp_row[55:47] != 9'd0;/
s/^\(            state   <= \)resp_row\[37\] ? K_TAIL : K_CHECK;/\1(resp_row[37] || resp_row[55:47] != 9'd0) ? K_TAIL : K_CHECK;/
s/^\(    if (state == K_PEEK_WAIT && front_resp && \)!resp_row\[37\]) begin/\1!(resp_row[37] || resp_row[55:47] != 9'd0)) begin/
s/^\(            state  <= \)resp_row\[37\] ? K_TAIL : K_HEADER;/\1(resp_row[37] || resp_row[55:47] != 9'd0) ? K_TAIL : K_HEADER;/
