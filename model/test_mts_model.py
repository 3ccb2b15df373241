"""Self-test of the reference model against hand-worked cases."""

import random
import unittest

import mts_model as model


class HashTest(unittest.TestCase):

    # Worked by hand, bit by bit, from the interface's CRC-8 definition. A key
    # whose top byte equals the way's seed clears the register in its first
    # eight steps, so only the low bits matter after that.
    HAND_WORKED = [
        (0, 0x000000000000000, 0x00),
        (0, 0x000000000000001, 0x2B),
        (0, 0x000000000000002, 0x56),
        (0, 0x000000000000080, 0xE1),
        (0, 0x00000000000012B, 0x00),
        (1, 0xFF0000000000000, 0x00),
        (1, 0xFF0000000000001, 0x1D),
        (1, 0xFF0000000000100, 0x4C),
        (2, 0x5A0000000000001, 0x4D),
        (2, 0x5A0000000000080, 0x7C),
        (3, 0xA50000000000080, 0xC8),
    ]

    def test_hand_worked_buckets(self):
        for way, key, bucket in self.HAND_WORKED:
            with self.subTest(way=way, key=hex(key)):
                self.assertEqual(model.bucket_hash(way, key), bucket)

    def test_one_polynomial_collides_in_every_way(self):
        # 0x12B is way 0's polynomial itself, so with 0x2B in every way it
        # lands where key 0 does in all four ways, whatever the seeds.
        shared = model.Table(polynomials=(0x2B,) * model.WAYS)
        self.assertEqual(shared.hashes(0x12B), shared.hashes(0))

        table = model.Table()
        different = [w for w in range(model.WAYS) if table.hashes(0x12B)[w] != table.hashes(0)[w]]
        self.assertEqual(different, [1, 2, 3])

    def test_polynomials_distinct_and_irreducible(self):
        def remainder(dividend, divisor):
            while dividend.bit_length() >= divisor.bit_length():
                dividend ^= divisor << (dividend.bit_length() - divisor.bit_length())
            return dividend

        full = [0x100 | polynomial for polynomial in model.POLYNOMIALS]
        self.assertEqual(len(set(full)), model.WAYS)
        for polynomial in full:
            for divisor in range(2, 32):
                with self.subTest(polynomial=hex(polynomial), divisor=hex(divisor)):
                    self.assertNotEqual(remainder(polynomial, divisor), 0)


class ChainCodeTest(unittest.TestCase):

    def test_order(self):
        paths = model.chain_paths()
        self.assertEqual(len(paths), 64)
        self.assertEqual(paths[0:4], [[0], [1], [2], [3]])
        self.assertEqual(paths[4:8], [[0, 1], [0, 2], [0, 3], [1, 0]])
        self.assertEqual(paths[15], [3, 2])
        self.assertEqual(paths[16:19], [[0, 1, 2], [0, 1, 3], [0, 2, 1]])
        self.assertEqual(paths[39], [3, 2, 1])
        self.assertEqual(paths[40:42], [[0, 1, 2, 3], [0, 1, 3, 2]])
        self.assertEqual(paths[63], [3, 2, 1, 0])


class TableTest(unittest.TestCase):

    def snapshot(self, table):
        return [[None if entry is None else (entry.key, entry.result, entry.static) for entry in way]
                for way in table.slots]

    def check_placement(self, table, keys):
        for way in range(model.WAYS):
            for bucket in range(model.BUCKETS):
                entry = table.slots[way][bucket]
                if entry is not None:
                    self.assertEqual(table.hashes(entry.key)[way], bucket)
        for key in keys:
            self.assertIsNotNone(table.find(key))
        self.assertEqual(table.count, len(keys))

    def occupied_nodes(self, table, key):
        # every node of the search, listed without the model's search routine
        nodes = []
        paths = [[(w, table.hashes(key)[w])] for w in range(model.WAYS)]
        nodes.extend(paths)
        for _ in range(model.WAYS - 1):
            longer = []
            for path in paths:
                way, bucket = path[-1]
                occupant = table.slots[way][bucket]
                for next_way in range(model.WAYS):
                    if next_way not in [w for w, _ in path]:
                        longer.append(path + [(next_way, table.hashes(occupant.key)[next_way])])
            nodes.extend(longer)
            paths = longer
        return nodes

    def test_table_full(self):
        generator = random.Random(7)
        table = model.Table()
        keys = []
        while True:
            key = model.random_key(generator)
            before = self.snapshot(table)
            code, written, _ = table.learn(key, 0x1234)
            if code == model.TABLE_FULL:
                break
            self.assertEqual(code, model.INSERTED)
            keys.append(key)

        self.assertIsNone(written)
        self.assertEqual(self.snapshot(table), before)
        nodes = self.occupied_nodes(table, key)
        self.assertEqual(len(nodes), 64)
        for path in nodes:
            way, bucket = path[-1]
            self.assertIsNotNone(table.slots[way][bucket])
        self.check_placement(table, keys)
        self.assertGreater(table.count, 800)

    def test_static_entries(self):
        table = model.Table()
        self.assertEqual(table.learn(0xABC, 1, static=True)[0], model.INSERTED)
        self.assertEqual(table.learn(0xABC, 2)[0], model.REFUSED)
        self.assertEqual(table.lookup(0, 0xABC), (True, 1))
        self.assertEqual(table.learn(0xDEF, 3)[0], model.INSERTED)
        self.assertEqual(table.learn(0xDEF, 4, static=True)[0], model.UPDATED)
        self.assertTrue(table.slots[table.find(0xDEF)[0]][table.find(0xDEF)[1]].static)
        self.assertEqual(table.learn(0x123, 5)[0], model.INSERTED)
        table.flush()
        self.assertEqual(table.count, 2)
        self.assertEqual(table.delete(0xABC)[0], model.DELETED)
        self.assertEqual(table.delete(0xABC)[0], model.NOT_FOUND)

    def test_aging(self):
        table = model.Table()
        table.learn(0x5, 1)
        way, bucket = table.find(0x5)

        # inserted entry survives its first age
        status = table.age(bucket)
        self.assertEqual(status, bucket | (1 << way) << 8)

        # a hit on one pipe keeps it
        table.lookup(2, 0x5)
        status = table.age(bucket)
        self.assertEqual(status, bucket | (1 << way) << 8)

        # no hit since the last age removes it
        status = table.age(bucket)
        self.assertEqual(status, bucket | (1 << way) << 12)
        self.assertIsNone(table.find(0x5))

    def test_moves_keep_hit_bits(self):
        generator = random.Random(11)
        table = model.Table()
        keys = []
        model.fill(table, generator, 700, keys)
        for way in range(model.WAYS):
            for bucket in range(model.BUCKETS):
                table.hits[1][way][bucket] = 0
        for key in keys:
            if key % 2 == 0:
                table.lookup(1, key)

        new_keys = set()
        moves = 0
        for _ in range(150):
            key = model.random_key(generator)
            code, written, level = table.learn(key, 0)
            if code == model.INSERTED:
                keys.append(key)
                new_keys.add(key)
                moves += level

        self.assertGreater(moves, 20)
        for way in range(model.WAYS):
            for bucket in range(model.BUCKETS):
                entry = table.slots[way][bucket]
                if entry is not None:
                    expected = 1 if entry.key in new_keys or entry.key % 2 == 0 else 0
                    self.assertEqual(table.hits[1][way][bucket], expected)
        self.check_placement(table, keys)


if __name__ == "__main__":
    unittest.main()
