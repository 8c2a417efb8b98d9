# Layout for the pictures

# Write the checkpoint as DEF, because the drawing session cannot read the
# database's newer schema
read_db $env(CHECKPOINT)
write_def $env(PICTURE_DEF)
