# the bank's issue ports under a name that the bank lacks, for flat timing of
# the bank alone
dict set buses issue bank_queries {{-from {ports issues_*}}}
