# registers of build/revb_try/1_synth.v whose next state differs from rtl/, from eco/registers.sh
u_core.u_formatter.reports_dropped_q[0]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[10]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[11]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[12]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[13]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[14]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[15]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[1]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[2]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[3]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[4]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[5]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[6]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[7]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[8]$_DFFE_PN0P_
u_core.u_formatter.reports_dropped_q[9]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[0]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[10]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[11]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[12]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[13]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[14]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[15]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[1]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[2]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[3]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[4]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[5]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[6]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[7]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[8]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_malformed[9]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[0]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[10]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[11]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[12]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[13]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[14]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[15]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[1]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[2]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[3]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[4]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[5]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[6]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[7]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[8]$_DFFE_PN0P_
u_core.u_receiver.u_parser.count_truncated[9]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[0]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[10]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[11]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[12]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[13]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[14]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[15]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[1]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[2]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[3]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[4]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[5]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[6]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[7]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[8]$_DFFE_PN0P_
u_core.u_receiver.u_set_buffer.count_dropped[9]$_DFFE_PN0P_
