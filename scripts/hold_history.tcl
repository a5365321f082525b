# Every cell of one stage's layout database with its master, for the history of the final layout's hold cells

read_db $::env(HISTORY_DB)
set channel [open $::env(HISTORY_OUTPUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
}
close $channel
