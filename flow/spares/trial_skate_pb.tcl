# TRIAL CHANGE
# A spare buffer and a spare delay cell in series ahead of one ingress
# register, wired as a hold fix on that path would be. The path has over
# 500 ps of setup slack at the slow corner, so the function and the timing
# stay.
spare_chain {{u_ingress.last_read$_DFF_P_/D}} {buf_2 delay}
