# Let ahb_hreadyout follow the reset wait alone, as before the fix of the ready in reset
s/assign ahb_hreadyout = !reset_wait || !hresetn;/assign ahb_hreadyout = !reset_wait;/
