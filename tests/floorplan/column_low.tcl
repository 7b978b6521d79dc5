# Centre column without the ingress gap

# Leave the inner level-bank pairs where release 1.4's floorplan puts them, a quarter and three
# quarters along each half. The ingress strip then narrows and the column outgrows the core.
unset ingress_gap
