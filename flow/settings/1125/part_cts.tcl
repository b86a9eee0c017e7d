# Same as the base grade
