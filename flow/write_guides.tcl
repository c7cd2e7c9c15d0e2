# Stage route guides

read_db $::env(STAGE_ODB)
write_guides $::env(STAGE_GUIDES)
