# Functional mode: the collars pass the functional inputs.
set collar_select 0
source constraints/functional.sdc
