s/\\u_wstage\.drop_start\[7\]\$_/\\u_wstage.drop_start_7$_/
