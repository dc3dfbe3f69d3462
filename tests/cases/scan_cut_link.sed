# Ties SI of one bank flop low, which cuts its chain in two.
/^ SDFHx[0-9]_ASAP7_75t_[A-Z]* \\de_request\[1\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
