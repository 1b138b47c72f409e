# Registers of release 2.0 whose next state the floor patch changes, as regular expressions

# Address 5 becomes a shadow register, so its write waits for the transfer
^u_config\.cfg_ack\$
^u_config\.write_wait\$
^u_config\.dirty\$

# Address 5 reads the floor in bits 30 to 0
^u_config\.cfg_rdata\[([0-9]|[12][0-9]|30)\]\$

# The flag bit, score_data[31], is gated by eco_patch.py's own floor compare
