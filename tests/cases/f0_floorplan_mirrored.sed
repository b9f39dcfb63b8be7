s/^\( *- u_table_t1\.u_ram fakeregfile_128x64 + [A-Z]* ( -*[0-9]* -*[0-9]* ) \)N ;$/\1FN ;/
