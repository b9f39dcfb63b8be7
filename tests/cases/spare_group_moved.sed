/^ *- spare_apb_[^ ]* [^ ]* + PLACED ( [0-9]* [0-9]* )/{
h
x
s/.* + PLACED \(( [0-9]* [0-9]* )\).*/\1/
x
}
/^ *- spare_g02_[^ ]* [^ ]* + PLACED /{
G
s/ + PLACED ( [0-9]* [0-9]* )\(.*\)\n\(.*\)/ + PLACED \2\1/
}
