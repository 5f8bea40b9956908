# Constraints that name nothing in the partition: a misspelt port and a pin of a missing cell.
set_input_delay -clock clk 100 [get_ports sp_req_vaild]
set_false_path -from [get_pins no_such_cell/QN]
