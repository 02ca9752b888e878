/^    pin("ing_valid") {$/,/^    }$/{
/^      timing() {$/,/^      }$/d
}
