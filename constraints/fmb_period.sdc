# functional core clock period, 1.5 GHz
# Every bound in the constraints that counts in core periods is derived from this value.
set core_period 666
