# Memory BIST at core speed: the collars pass the BIST engine's commands.
set collar_select 1
source constraints/functional.sdc
