0,/^  END /{/^  PIN /,/^  END /d}
s/^  SIZE [0-9.]* BY /  SIZE 150.0 BY /
