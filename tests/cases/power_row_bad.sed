2s/\t[^\t]*$/\tunknown/
