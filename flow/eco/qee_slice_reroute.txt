bank_loop[0].u_bank.u_buffer.entry_loop[5].word[94]$_DFF_P_
u_events.entry_loop[12].entry[50]$_DFF_P_
bank_loop[2].u_bank.issue_length[9]$_DFF_P_
