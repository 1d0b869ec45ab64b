# crayfish_sb tree database to DEF, so that routing reads the macros' current LEFs
read_db $::env(STAGE_INPUT)
write_def $::env(STAGE_OUTPUT)
