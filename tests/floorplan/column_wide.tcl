# Centre column beside a narrower ingress gap

# Close the wide-bank pairs in to the 60 um gap that release 1.4's arrangement leaves at four
# lanes. The ingress strip then narrows and the column outgrows the core.
set ingress_gap 60.0
