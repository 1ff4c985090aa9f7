# A sign-off report whose layout is another than the one handed off.
s/^\( *"build\/flow\/final\.def": "\)[0-9a-f]*"/\10000000000000000000000000000000000000000000000000000000000000000"/
