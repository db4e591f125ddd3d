include = ["signoff/pcc.toml"]

# listen-mode power: the core on clk_adc at 2.003 ns, activity from the bench's listen run
[power]
mode = "listen"
workload = "+test=listen +case=listen_code07,listen_code15"
