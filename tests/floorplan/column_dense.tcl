# Centre column on a denser core

# Size the core at 80% in place of 62%. The core is then 114.2 um high, below the 115.9 um that
# the allocation banks and the ingress and egress strips need at the eight-lane block's areas.
set core_utilization 0.80
